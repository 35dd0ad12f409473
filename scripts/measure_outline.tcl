source [file join [file dirname [info script]] measure_layout.tcl]
set block [load_layout $::env(MEASURE_DEF)]
set die [$block getDieArea]

# outline figures for the README: die, tile, pitch, channels, margins and strip
set tiles {}
foreach inst [$block getInsts] {
  if { [regexp {^u_tile_([0-9]+)_([0-9]+)$} [$inst getName] -> row column] && [[$inst getMaster] isBlock] } {
    dict set tiles $row,$column [$inst getBBox]
  }
}
if { [dict size $tiles] != 16 } {
  give_up "the top holds [dict size $tiles] tiles, not 16"
}
set south_west [dict get $tiles 3,0]
set north_east [dict get $tiles 0,3]
set pitch_x [expr { [[dict get $tiles 3,1] xMin] - [$south_west xMin] }]
set pitch_y [expr { [[dict get $tiles 2,0] yMin] - [$south_west yMin] }]
puts [format "die %.3f x %.3f um (%.1f um2)" [um [$die dx]] [um [$die dy]] [expr { [um [$die dx]] * [um [$die dy]] }]]
puts [format "tile %.3f x %.3f um, pitch %.3f x %.3f um" [um [$south_west getDX]] [um [$south_west getDY]] [um $pitch_x] [um $pitch_y]]
puts [format "channels %.3f um between columns and from the strip, %.3f um between rows" \
  [um [expr { $pitch_x - [$south_west getDX] }]] [um [expr { $pitch_y - [$south_west getDY] }]]]
puts [format "strip %.3f um wide; margins %.3f um east, %.3f um north, %.3f um south" \
  [um [expr { [$south_west xMin] - ($pitch_x - [$south_west getDX]) - [$die xMin] }]] \
  [um [expr { [$die xMax] - [$north_east xMax] }]] [um [expr { [$die yMax] - [$north_east yMax] }]] \
  [um [expr { [$south_west yMin] - [$die yMin] }]]]
finish measure_outline
