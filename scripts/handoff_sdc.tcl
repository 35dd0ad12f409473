# hand-off constraints of one level, mode and corner, which source nothing
# The project's constraints take their port budgets from the sign-off helper's at_mean_arrival, which
# only this machine has. The helper picks the register nearest the mean clock arrival afresh in each
# corner's session, and a port's slack follows that register's early and late arrival, which differ
# by a few ps between registers at the same mean. No one register stood within 1 ps of the helper's
# choice at both SS and FF in the tile of release 1.2 (1.02 ps at best), so the hand-off carries one
# file a corner. This session is laid out as sign-off's own, one corner alone, and writes the
# constraints again with the helper's register as the reference of every port budget.
set level $::env(SDC_LEVEL)
set corner $::env(SDC_CORNER)
set failures 0

proc give_up { message } {
  puts "FAIL $message"
  exit 1
}

foreach name {SDC_LEFS SDC_DEF SDC_LIB_DIR SDC_SPEF SDC_FILES SDC_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    give_up "$name is not set"
  }
}
foreach file [concat $::env(SDC_LEFS) $::env(SDC_DEF) $::env(SDC_FILES)] {
  if { ![file readable $file] } {
    give_up "$file cannot be read"
  }
}

suppress_message STA 1212
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $::env(SDC_LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]]
    if { ![llength $found] } {
      give_up "no $group $vt library at $corner in $::env(SDC_LIB_DIR)"
    }
    read_liberty [lindex $found 0]
  }
}
if { [info exists ::env(SDC_MACRO_LIB)] && $::env(SDC_MACRO_LIB) ne "" } {
  read_liberty [string map [list CORNER [string tolower $corner]] $::env(SDC_MACRO_LIB)]
}

# The layout is read, not the netlist alone, so that the helper knows the tiles as blocks and leaves
# them out of the mean, as sign-off does.
foreach lef $::env(SDC_LEFS) {
  read_lef $lef
}
read_def $::env(SDC_DEF)
if { [ord::get_db_block] eq "NULL" || [[ord::get_db_block] getName] ne $level } {
  give_up "$::env(SDC_DEF) holds no block $level"
}

# parasitics, then the project's constraints with the clock tree built
# The helper measures the arrivals when the constraints are read, so the parasitics come first, as in
# sign-off's own sessions.
set spef [string map [list CORNER $corner] $::env(SDC_SPEF)]
if { [catch { read_spef $spef } message] } {
  give_up "parasitics $spef do not read: $message"
}
set ::clock_tree_built 1
foreach file $::env(SDC_FILES) {
  if { [catch { read_sdc $file } message] } {
    give_up "$file does not read: $message"
  }
}

# the register that the helper chose, and its distance from the mean at each corner
set chosen [array names ::clock_arrival::chosen]
if { [llength $chosen] != 1 } {
  give_up "the constraints chose [llength $chosen] reference registers, not one: $chosen"
}
lassign [split [lindex $chosen 0] ,] clock reference
set reference_pin $::clock_arrival::chosen([lindex $chosen 0])
lassign [::clock_arrival::measure $clock] name pins means
set vertex [lindex [$reference_pin vertices] 0]
set mean [sta::time_sta_ui [dict get $means [lindex [dict keys $means] 0]]]
set times {}
foreach side {min max} {
  dict for { key time } [::clock_arrival::edges $vertex rise $side] {
    if { [lindex $key 0] eq $clock && [lindex $key 2] eq "rise" } {
      lappend times [sta::time_sta_ui $time]
    }
  }
}
if { [llength $times] != 2 } {
  give_up "the reference register $reference has no early and late rising arrival"
}
set latencies [format "%s mean %.1f ps, this register early %.1f ps and late %.1f ps" $corner $mean {*}$times]
puts "reference $reference: $latencies"

# the constraints again, each port budget against that register
# Only the helper's own lines are rewritten; every other line is kept as it stands.
set out [open $::env(SDC_OUT) w]
puts $out "# $level constraints at $corner for [string map {{ } {, }} $::env(SDC_FILES)], port budgets against the clock pin below"
puts $out "# clock arrival of the routed tree: $latencies"
set budgets 0
foreach file $::env(SDC_FILES) {
  set in [open $file]
  set variable ""
  foreach line [split [read -nonewline $in] \n] {
    if { [regexp {^\s*source\s+(\S+)} $line -> sourced] } {
      if { $sourced ne "/opt/signoff/sdc.tcl" } {
        give_up "$file sources $sourced, which the hand-off cannot carry"
      }
      continue
    }
    if { [regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable helper_clock] } {
      if { $helper_clock ne $clock } {
        give_up "$file takes budgets against $helper_clock, not $clock"
      }
      puts $out "set_propagated_clock \[get_clocks $clock\]"
      continue
    }
    if { $variable ne "" && [string first "{*}\$$variable" $line] >= 0 } {
      set line [string map [list "{*}\$$variable" "-clock $clock -reference_pin \[get_pins {$reference}\]"] $line]
      incr budgets
    }
    if { [regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $line] } {
      give_up "$file: a line still calls the helper: $line"
    }
    puts $out $line
  }
  close $in
}
close $out
if { !$budgets } {
  give_up "no port budget was rewritten in $::env(SDC_FILES)"
}
puts "wrote $::env(SDC_OUT): $budgets port budget lines against $reference"
