source [file dirname [info script]]/tile_reports.tcl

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

# setup repair at both corners
repair_timing_helper -setup

# hold repair at both corners
# The input hold budget of -72 ps leaves every input about 100 ps short at the fast corner. Delay
# cells give 60% more delay for their area than the smallest buffer, and with buffers alone the
# hold cells took 8.5% of the cell area, so they are freed for this repair alone. Elsewhere they
# stay barred, or the tree and setup repair take them for buffers.
unset_dont_use [get_lib_cells $::env(TILE_HOLD_CELLS)]
repair_timing_helper -hold
set_dont_use [get_lib_cells $::env(TILE_HOLD_CELLS)]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

tile_report 4_cts
write_def $::env(RESULTS_DIR)/4_1_cts.def
