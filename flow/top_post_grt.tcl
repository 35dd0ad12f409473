source [file dirname [info script]]/top_reports.tcl

# timing on global routes, judged before detailed routing
estimate_parasitics -global_routing
top_report 5_1_grt
write_def $::env(RESULTS_DIR)/5_1_grt.def
