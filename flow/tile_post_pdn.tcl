source [file dirname [info script]]/feed_points.tcl
source [file dirname [info script]]/tile_pins.tcl

# feed points
# The top's stacks land on these points of the tile's M6 straps, so the tile's own IR-drop
# analysis is fed there alone, as sign-off sources in tile coordinates.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set points [open $::env(REPORTS_DIR)/feed_points.toml w]
foreach net_name {VDD VSS} {
  set entries {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] ne $m6 } {
        continue
      }
      set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      foreach x [feed::columns [$box xMin] [$box xMax] 0] {
        lappend entries "\[\"M6\", [ord::dbu_to_microns $x], $y\]"
      }
    }
  }
  puts $points "sources.$net_name = \[[join $entries {, }]\]"
}
close $points

write_def $::env(RESULTS_DIR)/2_4_floorplan_pdn.def
