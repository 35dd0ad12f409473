# setup and hold of the top at one corner, func mode, with the tile as its timing view
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ECO_NETLIST)
link_design mxu
read_spef $::env(ECO_SPEF)

# port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set report $::env(ECO_REPORT)
set out [open $report w]
puts $out "corner $::env(ECO_CORNER)"
puts $out "netlist $::env(ECO_NETLIST)"
puts $out "parasitics $::env(ECO_SPEF)"
puts $out [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $out [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# the status register and the worst path of each side
set register [get_cells -quiet {u_strip.st_error$_DFF_P_}]
if { ![llength $register] } {
  close $out
  error "no register u_strip.st_error in $::env(ECO_NETLIST)"
}
set pin [get_pins -of_objects $register -filter "lib_pin_name == D"]
foreach side {max min} {
  set ends [find_timing_paths -to $pin -path_delay $side]
  if { ![llength $ends] } {
    close $out
    error "no $side path ends at u_strip.st_error"
  }
  puts $out [format "st_error_%s_ps %.1f" [expr { $side eq "max" ? "setup" : "hold" }] \
    [sta::time_sta_ui [[lindex $ends 0] slack]]]
}
close $out

foreach side {max min} {
  report_checks -to $pin -path_delay $side -fields {slew cap} -digits 1 >> $report
  report_checks -path_delay $side -group_path_count 3 -digits 1 >> $report
}
