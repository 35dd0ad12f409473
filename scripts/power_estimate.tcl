foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_db $::env(POWER_DB)

# every cell with a function needs a timing model, or its power would be left out unseen
set unmodelled {}
foreach cell [get_cells *] {
  if { [get_property $cell liberty_cell] eq "NULL" && [llength [get_pins -of_objects $cell]] > 0 } {
    lappend unmodelled [get_property $cell ref_name]
  }
}
if { [llength $unmodelled] > 0 } {
  error "no library model for [lsort -unique $unmodelled]"
}

foreach constraints $::env(POWER_SDC) {
  read_sdc $constraints
}

# Before the clock tree each clock is one net to all its sinks, and timed as propagated it would
# reach the registers with a slew of nanoseconds. Clocks stay ideal there, so the tree's own power
# is missing from that stage's figures.
if { $::env(POWER_CLOCKS) eq "propagated" } {
  set_propagated_clock [all_clocks]
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -$::env(POWER_PARASITICS)

# activity of the workload
# A file that is missing, or whose scope names no net of the design, stops the run here. Read
# without it, every net would take the propagated default activity and the figures would look
# plausible.
set activity $::env(POWER_ACTIVITY)
set scope $::env(POWER_SCOPE)
if { ![file exists $activity] } {
  error "activity file $activity is missing"
}

# The timer matches the file's names to pins, so the file must name the pins of the cells under the
# scope and not only its nets.
switch -glob $activity {
  *.vcd {
    read_vcd -scope $scope $activity
    set from_file vcd
  }
  *.saif {
    read_saif -scope $scope $activity
    set from_file saif
  }
  default {
    error "activity file $activity is neither VCD nor SAIF"
  }
}

# nets by the source of their driver's activity
array set origins {}
foreach net [get_nets *] {
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if { [llength $drivers] == 0 } {
    set drivers [get_ports -quiet -of_objects $net -filter "direction == input"]
  }
  if { [llength $drivers] == 0 } {
    continue
  }
  incr origins([lindex [get_property [lindex $drivers 0] activity] 2])
}
set annotated [expr { [info exists origins($from_file)] ? $origins($from_file) : 0 }]
set nets [llength [get_nets *]]
if { $annotated == 0 } {
  error "no net of the design took activity from $activity under scope $scope"
}

# Nets added after the simulated stage take propagated activity, about a tenth of them at the
# final stage. A file that covers less than half the nets belongs to another netlist.
if { $annotated < $nets / 2 } {
  error "only $annotated of $nets nets took activity from $activity under scope $scope"
}

# per instance, in the same columns as sign-off
set scene [sta::cmd_scene]
set names [lsort [lmap cell [get_cells *] { get_full_name $cell }]]
set table [open $::env(POWER_INSTANCES) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach name $names {
  set cell [get_cells $name]
  puts $table [join [concat [list $name [get_property $cell ref_name]] [sta::instance_power $cell $scene]] "\t"]
}
close $table

# totals by class
# design_power gives internal, switching, leakage and total for the whole design, then for the
# sequential, combinational, clock, macro and pad groups.
set power [sta::design_power $scene]
set milliwatts [lmap value $power { format %.4f [expr { $value * 1e3 }] }]
set summary [open $::env(POWER_SUMMARY) w]
puts $summary "database $::env(POWER_DB)"
puts $summary "parasitics $::env(POWER_PARASITICS)"
puts $summary "clocks $::env(POWER_CLOCKS)"
puts $summary "activity $activity ($scope)"
puts $summary "total_mw [lindex $milliwatts 3]"
puts $summary "clock_mw [lindex $milliwatts 15]"
puts $summary "sequential_mw [lindex $milliwatts 7]"
puts $summary "combinational_mw [lindex $milliwatts 11]"
puts $summary "leakage_mw [lindex $milliwatts 2]"
puts $summary "internal_mw [lindex $milliwatts 0]"
puts $summary "switching_mw [lindex $milliwatts 1]"
puts $summary "nets_from_file $annotated"
foreach origin [lsort [array names origins]] {
  if { $origin ne $from_file } {
    puts $summary "nets_$origin $origins($origin)"
  }
}
close $summary
