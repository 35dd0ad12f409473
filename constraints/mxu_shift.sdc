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
# and out of the timing views. Their enables are held high for the timer in both modes; in the
# functional mode that only times links that never switch. The spares enter the layout after
# global placement, so before that the lists are empty. The tiles' own spares are named where the
# tiles are timed flat, and are matched by nothing where the tiles are cells.
foreach pattern {spare_*_gate/ENA u_tile_*/spare_*_gate/ENA} {
  set spare_enables [get_pins -quiet $pattern]
  if { [llength $spare_enables] } {
    set_case_analysis 1 $spare_enables ;# spare gates timed as open in every mode
  }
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
