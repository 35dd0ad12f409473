source [file dirname [info script]]/tile_reports.tcl
source [file dirname [info script]]/spare_hold.tcl

# constraints behind the tree
# The port budgets count from the mean clock arrival at the registers, which the constraints can
# find only once the tree stands, so they are read again before any repair. The neighbours'
# drivers come with them from here on, as sign-off reads them: the clock port's driver alone
# moves fast-corner hold by about 7 ps, since the reference register's early clock path and the
# capture register's late one get no credit for the path that they share.
set ::clock_tree_built 1
foreach sdc $::env(TILE_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file dirname [info script]]/hold_cells.tcl

# setup repair at both corners
repair_timing_helper -setup

# hold repair at both corners, with the delay cells of flow/hold_cells.tcl
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

tile_report 4_cts
write_def $::env(RESULTS_DIR)/4_1_cts.def
