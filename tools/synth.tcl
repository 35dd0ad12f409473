proc setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } { return [string trim $::env($name)] }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
set_thread_count [setting NUM_CORES 8]

# libraries, slow corner
# LVT comes first, so it gives the flip-flops. SLVT is read but kept out by SYNTH_DONT_USE, so
# that only the layout's repairs place it. The RVT buffers and clock gate are read for the port
# drivers and the clock-gate wrapper alone.
read_liberty {*}[setting SYNTH_LIBS]
set_dont_use [setting SYNTH_DONT_USE]
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}
flow_source [setting SYNTH_RC]

# registers as written
# Every register keeps its name and polarity, constant and equal ones too, so that the scan chains,
# the equivalence check and the RTL's register list all meet the same flip-flops.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# sources
set options {}
foreach module [setting SYNTH_BLACKBOXES] {
  lappend options -blackbox $module
}
read_rtl -top $top {*}$options {*}[setting SYNTH_FILES]
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# clock gates
# The wrapper's ICG cells stay as instantiated, also those whose enable is constant.
set gates [get_cells -hierarchical -quiet *u_icg]
if { [llength $gates] } {
  set_dont_touch $gates
}

synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
