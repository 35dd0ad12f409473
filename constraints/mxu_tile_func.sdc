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
# layout after global placement, so before that the list is empty.
set spare_enables {}
foreach enable [get_pins -quiet spare_*_gate/ENA] {
  set tie_low [regsub {_gate/ENA$} [get_full_name $enable] _tie_low/L]
  set net [get_nets -quiet -of_objects $enable]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [lmap pin $drivers { get_full_name $pin }] eq [list $tie_low] } {
    lappend spare_enables $enable
  }
}
if { [llength $spare_enables] } {
  set_case_analysis 1 $spare_enables ;# tied spare gates timed as open in every mode
}

# neighbour slews and loads
# The driving cells stand in constraints/mxu_tile_drivers.sdc, which sign-off reads after this file.
# The tile's timing views are written without them, since a driving cell would be counted into
# every arc of a view.
set_input_transition 40 [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival mx_clk]

set west_in [get_ports {ab_in[*] ab_ctl_in[*] mx_rst_n scan_in_e}]
set east_in [get_ports {dn_in[*] dn_in_tag[*] scan_in_w}]
set north_in [get_ports {col_in[*] col_in_tag[*]}]
set west_out [get_ports {dn_out[*] dn_out_tag[*] scan_out_w}]
set east_out [get_ports {ab_out[*] ab_ctl_out[*] rst_n_east scan_out_e}]
set south_out [get_ports {col_out[*] col_out_tag[*]}]

# neighbour inputs
# A tile's output changes no earlier than 8 ps after its own mean clock arrival, which its output
# hold check holds. Tile clock pins lie within 20 ps and the top's unshared clock path adds up to
# 22 ps of derate, so east and north inputs change no earlier than 34 ps before this tile's mean.
# The west inputs of column 0 come from the strip, whose registers may lie 50 ps outside the
# array's 50 ps, with 27 ps of derate from the root and at least 28 ps of their own clock to pin.
set_input_delay {*}$outside -max 350 [concat $west_in $east_in $north_in]
set_input_delay {*}$outside -min -99 $west_in
set_input_delay {*}$outside -min -41 [concat $east_in $north_in]

# neighbour outputs
set_output_delay {*}$outside -max 715 [concat $west_out $east_out $south_out]
set_output_delay {*}$outside -min 0 [concat $west_out $east_out $south_out]

# scan enable from the top's buffer tree
set_input_delay {*}$outside -max 700 [get_ports scan_en]
set_input_delay {*}$outside -min -72 [get_ports scan_en]
