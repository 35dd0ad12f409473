source [file join [file dirname [info script]] measure_layout.tcl]

# cells of a layout, fill, decap, taps and tiles aside
# SLVT cells are those of the library with the _SL suffix. Hold cells are the ones that hold repair
# inserted, which it names hold followed by a number; the tree and setup repair use other names
# (clkbuf, clkload, rebuffer, split, input, output), so a buffer is counted here only for hold.
proc count_cells { block } {
  set figures {cells 0 slvt 0 area 0.0 hold 0 hold_area 0.0}
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
         || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] } {
      continue
    }
    set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
    dict incr figures cells
    dict set figures area [expr { [dict get $figures area] + $area }]
    if { [string match *_SL [$master getName]] } {
      dict incr figures slvt
    }
    if { [regexp {^hold[0-9]+$} [$inst getName]] } {
      dict incr figures hold
      dict set figures hold_area [expr { [dict get $figures hold_area] + $area }]
      dict incr masters [$master getName]
    }
  }
  if { ![dict get $figures cells] } {
    give_up "the layout holds no standard cell"
  }
  dict set figures masters $masters
  return $figures
}

proc report_level { level figures } {
  set slvt_pct [expr { 100.0 * [dict get $figures slvt] / [dict get $figures cells] }]
  set hold_pct [expr { 100.0 * [dict get $figures hold_area] / [dict get $figures area] }]
  puts [format "%s: %d cells, %.1f um2; %d hold cells, %.1f um2 (%s)" $level [dict get $figures cells] \
    [dict get $figures area] [dict get $figures hold] [dict get $figures hold_area] \
    [expr { [dict size [dict get $figures masters]] ? [join [lmap {name count} [dict get $figures masters] { list $name $count }] {, }] : "none" }]]
  set text [format "SLVT share of cells in the %s: %.1f%% (%d of %d), limit 35%%" $level $slvt_pct \
    [dict get $figures slvt] [dict get $figures cells]]
  if { $slvt_pct > 35.0 } {
    fail $text
  } else {
    pass $text
  }
  set text [format "hold cells' share of cell area in the %s: %.2f%%, limit under 8%%" $level $hold_pct]
  if { $hold_pct >= 8.0 } {
    fail $text
  } else {
    pass $text
  }
}

# the tile
set tile [count_cells [load_layout $::env(MEASURE_TILE_DEF)]]
report_level tile $tile

# the strip: every standard cell of the top level, u_strip's and the top's own
odb::dbChip_destroy [[ord::get_db] getChip]
set block [load_layout $::env(MEASURE_TOP_DEF)]
set strip [count_cells $block]
report_level strip $strip

# the whole block, with each tile instance counted
set tiles 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "mxu_tile" } {
    incr tiles
  }
}
if { $tiles != 16 } {
  fail "the top holds $tiles instances of mxu_tile, not 16"
}
set area [expr { $tiles * [dict get $tile area] + [dict get $strip area] }]
set hold_area [expr { $tiles * [dict get $tile hold_area] + [dict get $strip hold_area] }]
set text [format "hold cells' share of cell area over the block (%d tiles and the strip): %.2f%%, limit under 8%%" \
  $tiles [expr { 100.0 * $hold_area / $area }]]
if { 100.0 * $hold_area / $area >= 8.0 } {
  fail $text
} else {
  pass $text
}
finish measure_cells
