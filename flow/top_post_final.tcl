source [file dirname [info script]]/top_reports.tcl
source [file dirname [info script]]/top_checks.tcl

# extracted timing, clock figures and the M7 checks of the final layout
top_report 6_final
top_checks::m7 $::env(REPORTS_DIR)/6_final_m7.txt
