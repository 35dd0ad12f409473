source [file dirname [info script]]/top_reports.tcl
source [file dirname [info script]]/top_clock_tree.tcl
source [file dirname [info script]]/spare_hold.tcl

# constraints behind the tree
# The port budgets count from the mean clock arrival at the strip's registers, which the
# constraints can find only once the whole tree stands, so they are read again before any repair.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup repair at both corners, the strip's match again, then hold repair with the delay cells of
# flow/hold_cells.tcl
source [file dirname [info script]]/hold_cells.tcl
repair_timing_helper -setup
unset_dont_touch [concat $tree::cells $tree::nets]
if { [tree::match_strip $strip_root $registers] > 0 } {
  detailed_placement
  foreach name $tree::cells {
    [$block findInst $name] setPlacementStatus FIRM
  }
  estimate_parasitics -placement
}
set_dont_touch [concat $tree::cells $tree::nets]
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

top_report 4_cts
write_def $::env(RESULTS_DIR)/4_1_cts.def
