source [file join [file dirname [info script]] measure_layout.tcl]

# what the spare cells of one level cost: leakage at one corner, and in shift mode their clock
# power, with the chains shifting at 10 ns
# Activity is the timer's default (clocks at their rate, data at a tenth), since no shift workload
# is simulated; the spare flip-flops shift data like every other, so their data power is that of
# any chained flip-flop.
set corner $::env(SPARE_POWER_CORNER)
set libs {}
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $::env(MEASURE_LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]]
    if { ![llength $found] } {
      give_up "no $group $vt library at $corner in $::env(MEASURE_LIB_DIR)"
    }
    lappend libs [lindex $found 0]
  }
}
foreach lib [concat $libs $::env(SPARE_POWER_EXTRA_LIBS)] {
  if { [catch { read_liberty $lib } message] } {
    give_up "library $lib does not read: $message"
  }
}
if { [catch { read_verilog $::env(SPARE_POWER_NETLIST); link_design $::env(SPARE_POWER_TOP) } message] } {
  give_up "netlist $::env(SPARE_POWER_NETLIST) does not link: $message"
}
if { [catch { read_spef $::env(SPARE_POWER_SPEF) } message] } {
  give_up "parasitics $::env(SPARE_POWER_SPEF) do not read: $message"
}
if { [catch { read_sdc $::env(SPARE_POWER_SDC) } message] } {
  give_up "constraints $::env(SPARE_POWER_SDC) do not read: $message"
}
set_propagated_clock [all_clocks]

set spares [get_cells -quiet spare_*]
if { ![llength $spares] } {
  give_up "$::env(SPARE_POWER_TOP) has no spare cells"
}

# sums over instances, in W: internal, switching, leakage and total
proc power_of { cells } {
  set sums {internal 0.0 switching 0.0 leakage 0.0 total 0.0}
  foreach cell $cells {
    set values [sta::instance_power $cell [sta::cmd_scene]]
    if { [llength $values] != 4 } {
      give_up "no power for [get_full_name $cell]: $values"
    }
    foreach key {internal switching leakage total} value $values {
      dict set sums $key [expr { [dict get $sums $key] + $value }]
    }
  }
  return $sums
}

set clocked [get_cells -quiet {spare_*_gate spare_*_flop_*}]
set all [power_of $spares]
set clock_part [power_of $clocked]
puts [format "spare cells of %s at %s in %s mode: %d cells, leakage %.3f uW, clock gates and flip-flops %.3f uW (internal %.3f, switching %.3f), all spares %.3f uW" \
  $::env(SPARE_POWER_TOP) $corner $::env(SPARE_POWER_MODE) [llength $spares] [expr { 1e6 * [dict get $all leakage] }] \
  [expr { 1e6 * [dict get $clock_part total] }] [expr { 1e6 * [dict get $clock_part internal] }] \
  [expr { 1e6 * [dict get $clock_part switching] }] [expr { 1e6 * [dict get $all total] }]]
