# The flow's repairs see estimated parasitics, and sign-off's extraction moved a few port inputs
# under the hold margin. laypnr's own repair on the routed top extracts, mends hold and setup,
# routes the changes and extracts again.
source [file dirname [info script]]/top_repair.tcl
source [file dirname [info script]]/../flow/m7_hold_margin.tcl
set m7_hold_report $::env(REPORTS_DIR)/5_2_route_m7_hold.txt
m7_hold::apply $m7_hold_report
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_SLACK_MARGIN) -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
m7_hold::clear $m7_hold_report

source [file dirname [info script]]/../flow/top_post_drt.tcl
