set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# rows around the tiles
# Each tile row band loses its rows from the vertical channel west of column 0 to the east edge of
# column 3, so the vertical channels hold wires only. The horizontal channels and the margins keep
# their rows. A halo of one row and ten sites keeps cells off the tiles' edges.
set bands {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend bands [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set halo_x [expr { 10 * $site_width }]
set halo_y $row_height
dict for { bottom tiles } $bands {
  set tiles [lsort -integer -index 0 $tiles]
  set west [lindex $tiles 0 0]
  set east [lindex $tiles end 1]
  set top [lindex $tiles 0 2]
  set channel [expr { [llength $tiles] > 1 ? [lindex $tiles 1 0] - [lindex $tiles 0 1] : 0 }]
  set cut_west [expr { $west - $channel }]
  set cut_east [expr { $east + $halo_x }]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] <= $bottom - $halo_y || [$box yMin] >= $top + $halo_y } {
      continue
    }
    if { [$box xMax] <= $cut_west || [$box xMin] >= $cut_east } {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set origin_x [lindex [$row getOrigin] 0]
    set origin_y [lindex [$row getOrigin] 1]
    odb::dbRow_destroy $row
    set sites [expr { ($cut_west - $origin_x) / $site_width }]
    if { $sites > 0 } {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $sites $site_width
    }
    set start [expr { $origin_x + (($cut_east - $origin_x + $site_width - 1) / $site_width) * $site_width }]
    set sites [expr { ([$box xMax] - $start) / $site_width }]
    if { $sites > 0 } {
      odb::dbRow_create $block ${name}_east $site $start $origin_y $orient HORIZONTAL $sites $site_width
    }
  }
}

# taps
# Every row piece gets a tap at each end and one at least every 20 um between, however short the
# piece, because the stock insertion leaves rows under 14 um beside a block without taps.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set tap_step [ord::microns_to_dbu 20]
set count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set length [expr { [$box dx] - $tap_width }]
  if { $length < 0 } {
    continue
  }
  set pieces [expr { ($length + $tap_step - 1) / $tap_step }]
  set places [list [$box xMin]]
  for { set i 1 } { $i <= $pieces } { incr i } {
    set x [expr { [$box xMin] + ($length * $i / $pieces / $site_width) * $site_width }]
    if { $x > [lindex $places end] + $tap_width } {
      lappend places $x
    }
  }
  foreach x $places {
    set tap [odb::dbInst_create $block $tap_master TAP_[incr count]]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus FIRM
  }
}
puts "taps: $count tap cells in [llength [$block getRows]] rows"

write_def $::env(RESULTS_DIR)/2_3_floorplan_tapcell.def
