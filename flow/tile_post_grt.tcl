source [file dirname [info script]]/tile_reports.tcl

# timing on global routes, judged before detailed routing
estimate_parasitics -global_routing
tile_report 5_1_grt
write_def $::env(RESULTS_DIR)/5_1_grt.def
