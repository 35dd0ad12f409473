source [file dirname [info script]]/top_trees.tcl
source [file dirname [info script]]/top_checks.tcl

top_checks::m7 $::env(REPORTS_DIR)/5_2_route_m7.txt
write_def $::env(RESULTS_DIR)/5_2_route.def
