# The flow's repairs see estimated parasitics, and sign-off's extraction moved a few port inputs
# under the hold margin. laypnr's own repair on the routed top extracts, mends hold and setup,
# routes the changes and extracts again.
source [file dirname [info script]]/top_repair.tcl
source [file dirname [info script]]/../flow/top_m7_hold_margin.tcl
set m7_hold_report $::env(REPORTS_DIR)/5_2_route_m7_hold.txt
m7_hold::apply $m7_hold_report

# The flow's detailed routing step bars no cells, and repair_routed_timing then took RVT HB1xp67
# for its hold cells. The flow's list is barred here, and the HB cells of HOLD_CELLS are freed for
# this repair alone.
set_dont_use $::env(DONT_USE_CELLS)
set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
unset_dont_use $hold_cells
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_SLACK_MARGIN) -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
set_dont_use $hold_cells
m7_hold::clear $m7_hold_report

source [file dirname [info script]]/../flow/top_post_drt.tcl
