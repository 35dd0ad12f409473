# clock
create_clock -name mx_clk -period 10000 [get_ports mx_clk]
set_clock_uncertainty -setup 35 [get_clocks mx_clk]
set_clock_uncertainty -hold 8 [get_clocks mx_clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable
# Held high because every flip-flop shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

# spare clock gates
# The timer takes a clock gate whose functional enable is tied low as closed even while its test
# enable is high, which would leave the spare flip-flops and their scan links untimed in shift mode
# and out of the timing views. An enable is therefore held high for the timer in both modes while it
# stays on the net of its own cluster's TIELO. In the functional mode that only times links that
# never switch. A gate that a change in metal has put to use is timed as built. The spares enter the
# layout after global placement, and the tiles' own spares are found only where the tiles are timed
# flat, so the list may be empty.
set spare_enables {}
foreach pattern {spare_*_gate/ENA u_tile_*/spare_*_gate/ENA} {
  foreach enable [get_pins -quiet $pattern] {
    set tie_low [regsub {_gate/ENA$} [get_full_name $enable] _tie_low/L]
    set net [get_nets -quiet -of_objects $enable]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [lmap pin $drivers { get_full_name $pin }] eq [list $tie_low] } {
      lappend spare_enables $enable
    }
  }
}
if { [llength $spare_enables] } {
  set_case_analysis 1 $spare_enables ;# tied spare gates timed as open in every mode
}

# core drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival mx_clk]

# every port
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
