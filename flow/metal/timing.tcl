# setup or hold of the top at one corner in func mode, the tiles as their timing views
foreach lib $::env(METAL_LIBS) {
  read_liberty $lib
}
read_verilog $::env(METAL_NETLIST)
link_design mxu
read_spef $::env(METAL_SPEF)

# port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(METAL_SDC)
set_propagated_clock [all_clocks]

set side $::env(METAL_SIDE)
set report $::env(METAL_REPORT)
set out [open $report w]
puts $out "corner $::env(METAL_CORNER)"
puts $out "netlist $::env(METAL_NETLIST)"
puts $out "parasitics $::env(METAL_SPEF)"
puts $out [format "%s_wns_ps %.1f" [expr { $side eq "max" ? "setup" : "hold" }] \
  [sta::time_sta_ui [sta::worst_slack_cmd $side]]]

# the status register's data pin
set register [get_cells -quiet {u_strip.st_error$_DFF_P_}]
if { ![llength $register] } {
  close $out
  error "no register u_strip.st_error in $::env(METAL_NETLIST)"
}
set pin [get_pins -of_objects $register -filter "lib_pin_name == D"]
set ends [find_timing_paths -to $pin -path_delay $side]
if { ![llength $ends] } {
  close $out
  error "no $side path ends at u_strip.st_error"
}
puts $out [format "st_error_%s_ps %.1f" [expr { $side eq "max" ? "setup" : "hold" }] \
  [sta::time_sta_ui [[lindex $ends 0] slack]]]

# the worst path through each input of the change's gates that left its tie
if { [info exists ::env(METAL_USED)] && $::env(METAL_USED) ne "" } {
  set channel [open $::env(METAL_USED)]
  foreach line [split [read $channel] \n] {
    if { $line eq "" || [string match #* $line] } continue
    foreach input [get_pins -of_objects [get_cells $line] -filter "direction == input"] {
      set net [get_nets -of_objects $input]
      if { [string match spare_*_low [get_name $net]] || [string match spare_*_high [get_name $net]] } continue
      set paths [find_timing_paths -through $input -path_delay $side]
      if { ![llength $paths] } {
        close $out
        error "no $side path through [get_full_name $input]"
      }
      puts $out [format "through %s %.1f" [get_full_name $input] [sta::time_sta_ui [[lindex $paths 0] slack]]]
    }
  }
  close $channel
}
close $out

report_checks -to $pin -path_delay $side -fields {slew cap} -digits 1 >> $report
report_checks -path_delay $side -group_path_count 3 -digits 1 >> $report
