source [file join [file dirname [info script]] measure_layout.tcl]
set def $::env(MEASURE_DEF)
set block [load_layout $def]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set die [$block getDieArea]
set width [$m7 getWidth]
set pitch [$m7 getPitchX]
set fillers [expr { [info exists ::env(MEASURE_FILLERS)] && $::env(MEASURE_FILLERS) }]

# reserved tracks: every third M7 track from the die's west edge
# The first track is taken from the layout's own M7 grid, which at the top lacks the reserved tracks
# but keeps their phase.
set grid [$block findTrackGrid $m7]
if { $grid eq "NULL" || [$grid getNumGridPatternsX] == 0 } {
  give_up "$def has no vertical M7 tracks"
}
set origins {}
for { set i 0 } { $i < [$grid getNumGridPatternsX] } { incr i } {
  lappend origins [lindex [$grid getGridPatternX $i] 0]
}
set first [expr { [$die xMin] + ([tcl::mathfunc::min {*}$origins] - [$die xMin]) % $pitch }]
set period [expr { 3 * $pitch }]
set tracks {}
for { set x $first } { $x + $width / 2 <= [$die xMax] } { incr x $period } {
  lappend tracks $x
}
puts [format "M7 reserved tracks of %s: %d at %.3f + %.3f k um, filler width %.3f um, spacing %.3f um" \
  [$block getName] [llength $tracks] [um [expr { $first - [$die xMin] }]] [um $period] [um $width] [um [$m7 getSpacing]]]

# tiles on the reserved-track period
# One tile extraction serves every instance only if each sees the reserved tracks at the same
# offsets, so a block that is turned or off the period fails.
set blocks 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  incr blocks
  lassign [$inst getLocation] x y
  if { [$inst getOrient] ne "R0" || ($x - [$die xMin]) % $period != 0 } {
    fail [format "%s is placed %s at x %.3f um, off the %.3f um period of the reserved tracks" \
      [$inst getName] [$inst getOrient] [um $x] [um $period]]
  }
}
if { $blocks } {
  puts "$blocks blocks placed R0 at multiples of [um $period] um from the west edge"
}

# existing M7 shapes against the filler wires
# A shape blocks a filler wire when it reaches into the wire's width or the spacing beside it.
set reach [expr { $width / 2 + [$m7 getSpacing] }]
set blocked 0
set examples {}
proc consider { source owner xlo ylo xhi yhi } {
  global first period reach tracks blocked examples
  set k [expr { max(0, int(floor(double($xlo - $reach - $first) / $period)) + 1) }]
  if { $k >= [llength $tracks] || [lindex $tracks $k] - $reach >= $xhi } {
    return
  }
  incr blocked
  if { [llength $examples] < 8 } {
    lappend examples [format "%s of %s at x %.3f to %.3f, y %.3f to %.3f um on reserved track %d" \
      $source $owner [um $xlo] [um $xhi] [um $ylo] [um $yhi] $k]
  }
}

visit_layer_shapes $block $def $m7 consider

foreach example $examples {
  puts "  $example"
}
set text "M7 shapes that overlap a filler wire or its spacing: $blocked, limit 0"
if { $blocked } {
  fail $text
} else {
  pass $text
}
if { $failures } {
  puts "m7_filled_layout: $failures checks failed, nothing extracted"
  exit 1
}

# filler wires, one net each, over the full die height
if { $fillers } {
  foreach x $tracks {
    set name m7_filler_[expr { ($x - $first) / $period }]
    if { [$block findNet $name] ne "NULL" } {
      give_up "the layout already has a net $name"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $m7 ROUTED
    $encoder addPoint $x [expr { [$die yMin] + $width / 2 }]
    $encoder addPoint $x [expr { [$die yMax] - $width / 2 }]
    $encoder end
  }
  puts [format "added %d filler nets m7_filler_K, each %.3f um long" [llength $tracks] [um [$die dy]]]
}
if { [info exists ::env(MEASURE_ODB)] && $::env(MEASURE_ODB) ne "" } {
  write_db $::env(MEASURE_ODB)
}

# via resistance per cut from the kit
# The kit states it in kohm for the timer; the extractor takes ohms from the cut layers.
set in [open $::env(PLATFORM_DIR)/setRC.tcl]
set settings [read $in]
close $in
set cuts [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $settings]
if { ![llength $cuts] } {
  give_up "no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
foreach { line layer kohm } $cuts {
  [$tech findLayer $layer] setResistance [expr { $kohm * 1000.0 }]
}

# extraction with every coupling capacitance kept
# The threshold is zero, so that no coupling to a filler wire is grounded before it can be scaled.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -coupling_threshold 0
file mkdir [file dirname $::env(MEASURE_SPEF)]
write_spef $::env(MEASURE_SPEF)
puts "wrote $::env(MEASURE_SPEF)"
