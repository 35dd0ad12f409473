# clock
create_clock -name mx_clk -period 1000 [get_ports mx_clk]
set_clock_uncertainty -setup 35 [get_clocks mx_clk]
set_clock_uncertainty -hold 8 [get_clocks mx_clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable
# Held low because the functional mode shifts nothing.
set_case_analysis 0 [get_ports scan_en]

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

# operation stream and reset
set_input_delay {*}$outside -max 450 [get_ports {op_valid op_type[*] op_data[*] mx_rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {op_valid op_type[*] op_data[*] mx_rst_n}]
set_output_delay {*}$outside -max 550 [get_ports op_ready]
set_output_delay {*}$outside -min 0 [get_ports op_ready]

# drain stream
set_input_delay {*}$outside -max 450 [get_ports dr_ready]
set_input_delay {*}$outside -min 0 [get_ports dr_ready]
set_output_delay {*}$outside -max 500 [get_ports {dr_valid dr_kind[*] dr_index[*] dr_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dr_valid dr_kind[*] dr_index[*] dr_data[*]}]

# status
set_output_delay {*}$outside -max 550 [get_ports {st_busy st_error}]
set_output_delay {*}$outside -min 0 [get_ports {st_busy st_error}]

# scan
# scan_in carries data only in shift mode, which times it at 10 ns. Here its budget is the test
# wrapper's launch and wire to the block's edge.
set_input_delay {*}$outside -max 450 [get_ports scan_en]
set_input_delay {*}$outside -max 250 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
