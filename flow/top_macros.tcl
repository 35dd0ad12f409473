# tiles
# Each instance u_tile_R_C goes to row R (0 in the north) and column C of the array. TILE_ORIGIN is
# the lower-left corner of the south-west tile and TILE_PITCH the step between tiles; both are
# multiples of 1.728 um in x and 8.64 um in y, so facing pins share a track.
set block [ord::get_db_block]
lassign $::env(TILE_ORIGIN) origin_x origin_y
lassign $::env(TILE_PITCH) pitch_x pitch_y
set tiles {}
foreach inst [$block getInsts] {
  if { [regexp {^u_tile_([0-9]+)_([0-9]+)$} [$inst getName] -> row column] } {
    lappend tiles [list $row $column $inst]
  }
}
set rows [expr { [tcl::mathfunc::max {*}[lmap tile $tiles { lindex $tile 0 }]] + 1 }]
foreach tile $tiles {
  lassign $tile row column inst
  set x [expr { $origin_x + $column * $pitch_x }]
  set y [expr { $origin_y + ($rows - 1 - $row) * $pitch_y }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
puts "tiles: [llength $tiles] placed in $rows rows"
