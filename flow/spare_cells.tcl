# spare cell clusters
# SPARE_GRID gives the clusters' columns and rows over the region that holds the level's own logic:
# the core, less the blocks and the channel west of them. Each cluster is one run of cells along a
# row, centred as near its grid point as the free sites allow, and fixed before legalization moves
# the placed cells off it. Every spare input is held by a tie cell of its cluster; the clock gate's
# functional enable is tied low and its test enable and the flip-flops' SE are on scan_en, so the
# flip-flops are clocked in shift mode only and the scan stitch threads them like any other.
namespace eval spare {
  variable prefix spare_
  variable cells {}
  variable gates {}
  variable sequential {}
  variable nets {}
  # role, master, and the level that holds each input (TIELO or TIEHI)
  variable members {
    nand_0  NAND2x1_ASAP7_75t_L  {A low B low}
    nand_1  NAND2x1_ASAP7_75t_L  {A high B high}
    nor_0   NOR2x1_ASAP7_75t_L   {A low B low}
    nor_1   NOR2x1_ASAP7_75t_L   {A high B high}
    inv_0   INVx1_ASAP7_75t_L    {A low}
    inv_1   INVx1_ASAP7_75t_L    {A high}
    aoi22   AOI22x1_ASAP7_75t_L  {A1 low A2 low B1 low B2 low}
    tie_high TIEHIx1_ASAP7_75t_L {}
    tie_low TIELOx1_ASAP7_75t_L  {}
    oai22   OAI22x1_ASAP7_75t_L  {A1 high A2 high B1 high B2 high}
    xor2    XOR2x1_ASAP7_75t_L   {A low B low}
    buffer  BUFx4_ASAP7_75t_L    {A low}
    gate    ICGx1_ASAP7_75t_R    {ENA low}
    flop_0  SDFHx1_ASAP7_75t_L   {D low}
    flop_1  SDFHx1_ASAP7_75t_L   {D low}
  }
}

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# region of the level's own logic
set region [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set tile_xs {}
set tile_width 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend tile_xs [[$inst getBBox] xMin]
    set tile_width [[$inst getMaster] getWidth]
  }
}
if { [llength $tile_xs] } {
  set tile_xs [lsort -integer -unique $tile_xs]
  set channel [expr { [lindex $tile_xs 1] - [lindex $tile_xs 0] - $tile_width }]
  lset region 2 [expr { [lindex $tile_xs 0] - $channel }]
}
lassign $region region_x0 region_y0 region_x1 region_y1

# keep-outs
# A band along every edge of the region that holds pins keeps the port registers' places, and the
# fixed cells that drive the blocks keep the column from the westmost of them to the region's edge.
set keepouts {}
set band [ord::microns_to_dbu $::env(SPARE_EDGE_KEEPOUT)]
set edges {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if { [$box xMin] <= $region_x0 } { dict set edges west 1 }
      if { [$box xMax] >= [$core xMax] } { dict set edges east 1 }
      if { [$box yMin] <= $region_y0 } { dict set edges south 1 }
      if { [$box yMax] >= $region_y1 } { dict set edges north 1 }
    }
  }
}
foreach edge [dict keys $edges] {
  switch $edge {
    west  { lappend keepouts [list $region_x0 $region_y0 [expr { $region_x0 + $band }] $region_y1] }
    east  { lappend keepouts [list [expr { $region_x1 - $band }] $region_y0 $region_x1 $region_y1] }
    south { lappend keepouts [list $region_x0 $region_y0 $region_x1 [expr { $region_y0 + $band }]] }
    north { lappend keepouts [list $region_x0 [expr { $region_y1 - $band }] $region_x1 $region_y1] }
  }
}
if { [info exists boundary::cells] && [llength $boundary::cells] } {
  set west_end $region_x1
  foreach inst $boundary::cells {
    set west_end [expr { min($west_end, [[$inst getBBox] xMin]) }]
  }
  lappend keepouts [list $west_end $region_y0 $region_x1 $region_y1]
}

# fixed cells and keep-outs across a row, as occupied spans
proc spare::occupied { row fixed } {
  set box [$row getBBox]
  set spans {}
  foreach item $fixed {
    lassign $item x0 y0 x1 y1
    if { $y0 < [$box yMax] && [$box yMin] < $y1 && $x0 < [$box xMax] && [$box xMin] < $x1 } {
      lappend spans [list $x0 $x1]
    }
  }
  lsort -integer -index 0 $spans
}

set fixed $keepouts
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in { FIRM LOCKED COVER } } {
    set box [$inst getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# left edges of the members in a row from x on, stepping over occupied spans; empty if they run off
proc spare::fit { row spans start widths site_width } {
  set box [$row getBBox]
  set x [expr { max($start, [$box xMin]) }]
  set origin [lindex [$row getOrigin] 0]
  set x [expr { $origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width }]
  set lefts {}
  foreach width $widths {
    set moved 1
    while { $moved } {
      set moved 0
      foreach span $spans {
        if { [lindex $span 0] < $x + $width && $x < [lindex $span 1] } {
          set x [expr { $origin + (([lindex $span 1] - $origin + $site_width - 1) / $site_width) * $site_width }]
          set moved 1
        }
      }
    }
    if { $x + $width > [$box xMax] } {
      return {}
    }
    lappend lefts $x
    incr x $width
  }
  return $lefts
}

# the run nearest a grid point: rows by distance in y, each tried from the left edge that centres
# the run and once more corrected by the offset that the occupied spans caused
proc spare::site { block fixed target_x target_y widths site_width } {
  set total [tcl::mathop::+ {*}$widths]
  set best ""
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr { abs(([$box yMin] + [$box yMax]) / 2 - $target_y) }] $row]
  }
  foreach item [lsort -integer -index 0 $rows] {
    lassign $item dy row
    if { $best ne "" && $dy >= [lindex $best 0] } {
      break
    }
    set spans [spare::occupied $row $fixed]
    set start [expr { $target_x - $total / 2 }]
    foreach attempt {0 1} {
      set lefts [spare::fit $row $spans $start $widths $site_width]
      if { ![llength $lefts] } {
        break
      }
      set centre [expr { ([lindex $lefts 0] + [lindex $lefts end] + [lindex $widths end]) / 2 }]
      set distance [expr { $dy + abs($centre - $target_x) }]
      if { $best eq "" || $distance < [lindex $best 0] } {
        set best [list $distance $row $lefts]
      }
      set start [expr { $start - ($centre - $target_x) }]
    }
  }
  if { $best eq "" } {
    error "spare cells: no free run near [ord::dbu_to_microns $target_x] [ord::dbu_to_microns $target_y] um"
  }
  lrange $best 1 2
}

# nets the clusters hang on
set clock_net [[$block findBTerm $::env(SPARE_CLOCK_PORT)] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if { $clock_net eq "NULL" || $scan_enable eq "NULL" } {
  error "spare cells: no net on $::env(SPARE_CLOCK_PORT) or scan_en"
}

lassign $::env(SPARE_GRID) columns rows
set pitch_x [expr { ($region_x1 - $region_x0) / double($columns) }]
set pitch_y [expr { ($region_y1 - $region_y0) / double($rows) }]
set masters {}
set widths {}
foreach { role master_name inputs } $spare::members {
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    error "spare cells: no master $master_name"
  }
  dict set masters $role $master
  lappend widths [$master getWidth]
}

for { set column 0 } { $column < $columns } { incr column } {
  for { set row_index 0 } { $row_index < $rows } { incr row_index } {
    set target_x [expr { round($region_x0 + ($column + 0.5) * $pitch_x) }]
    set target_y [expr { round($region_y0 + ($row_index + 0.5) * $pitch_y) }]
    lassign [spare::site $block $fixed $target_x $target_y $widths $site_width] row lefts
    set name ${spare::prefix}${column}_${row_index}

    set levels [dict create]
    set placed {}
    foreach { role master_name inputs } $spare::members left $lefts {
      set inst [odb::dbInst_create $block [dict get $masters $role] ${name}_$role]
      $inst setOrient [$row getOrient]
      $inst setLocation $left [lindex [$row getOrigin] 1]
      $inst setPlacementStatus FIRM
      dict set placed $role $inst
      lappend spare::cells ${name}_$role
      set box [$inst getBBox]
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach level {high low} pin {H L} {
      set net [odb::dbNet_create $block ${name}_$level]
      [[dict get $placed tie_$level] findITerm $pin] connect $net
      dict set levels $level $net
      lappend spare::nets ${name}_$level
    }
    foreach { role master_name inputs } $spare::members {
      foreach { pin level } $inputs {
        [[dict get $placed $role] findITerm $pin] connect [dict get $levels $level]
      }
    }

    set gate [dict get $placed gate]
    set gated [odb::dbNet_create $block ${name}_clock]
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm SE] connect $scan_enable
    [$gate findITerm GCLK] connect $gated
    foreach role {flop_0 flop_1} {
      set flop [dict get $placed $role]
      [$flop findITerm CLK] connect $gated
      [$flop findITerm SE] connect $scan_enable
      set output [odb::dbNet_create $block ${name}_${role}_out]
      [$flop findITerm QN] connect $output
      lappend spare::sequential [$flop getName]
    }
    lappend spare::sequential [$gate getName]
  }
}
global_connect

# The gates and tie cells are held from the repairs at once. The clock gates and flip-flops stay
# free until the tree and the scan links stand, since the tree builder stops on a held flip-flop.
foreach name $spare::cells {
  if { $name ni $spare::sequential } {
    lappend spare::gates $name
  }
}
set_dont_touch [get_cells $spare::gates]
set_dont_touch [get_nets $spare::nets]
puts [format "spare cells: %d clusters of %d cells on a %d x %d grid, %.2f um of row each" \
  [expr { $columns * $rows }] [llength [dict keys $masters]] $columns $rows \
  [ord::dbu_to_microns [tcl::mathop::+ {*}$widths]]]
