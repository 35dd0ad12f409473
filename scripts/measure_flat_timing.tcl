source [file join [file dirname [info script]] measure_flat_design.tcl]
set report $::env(MEASURE_REPORT)
file mkdir [file dirname $report]
set out [open $report w]
puts $out "flat timing of mxu at $corner, func mode"
close $out

source [file join [file dirname [info script]] neighbour_pairs.tcl]
set pairs [neighbour_pairs $tiles]
lassign [strip_registers] strip_clock_pins strip_data_pins
if { ![llength $strip_clock_pins] } {
  give_up "no register of the strip was found"
}

# worst path of a pair: slack in ps, start and end, or nothing
proc worst_path { kind driver receiver side } {
  global strip_clock_pins strip_data_pins report
  set arguments [pair_path_arguments $kind $driver $receiver $side $strip_clock_pins $strip_data_pins]
  set ends [find_timing_paths {*}$arguments -group_path_count 1 -endpoint_path_count 1]
  if { ![llength $ends] } {
    return {}
  }

  # a report frees the paths found before it
  set end [lindex $ends 0]
  set found [list [sta::time_sta_ui [$end slack]] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
  set out [open $report a]
  puts $out "\n$kind $driver to $receiver, [expr { $side eq "max" ? "setup" : "hold" }]"
  close $out
  report_checks {*}$arguments -group_path_count 1 -endpoint_path_count 1 -fields {slew cap} -digits 1 >> $report
  return $found
}

set sides [expr { $corner eq "SS" ? {max min} : {min} }]

# one side alone, for parasitics that are worst case for that side only
if { [info exists ::env(MEASURE_CHECK)] && $::env(MEASURE_CHECK) ne "" } {
  set side [expr { $::env(MEASURE_CHECK) eq "setup" ? "max" : $::env(MEASURE_CHECK) eq "hold" ? "min" : "" }]
  if { $side ni $sides } {
    give_up "MEASURE_CHECK $::env(MEASURE_CHECK) is not a check made at $corner"
  }
  set sides [list $side]
  note "$::env(MEASURE_CHECK) only"
}
set worst {}
set missing 0
foreach pair $pairs {
  lassign $pair kind driver receiver
  set line [format "%-14s %-11s %-11s" $kind $driver $receiver]
  foreach side $sides {
    set found [worst_path $kind $driver $receiver $side]
    if { ![llength $found] } {
      append line "  [expr { $side eq "max" ? "setup" : "hold" }] no path"
      incr missing
      continue
    }
    lassign $found slack startpoint endpoint
    if { $driver ne "strip" && ![string match $driver/* $startpoint] } {
      fail "the worst path into $receiver's $kind pins starts at $startpoint, not in $driver"
    }
    append line [format "  %s %+8.1f ps" [expr { $side eq "max" ? "setup" : "hold" }] $slack]
    if { ![dict exists $worst $side] || $slack < [lindex [dict get $worst $side] 0] } {
      dict set worst $side [list $slack "$driver to $receiver ($kind, ending at $endpoint)"]
    }
  }
  puts $line
}

# figures against the limit of zero slack
puts ""
if { $missing } {
  fail "$missing checks of neighbour pairs found no timed path at $corner"
}
foreach side $sides {
  set check [expr { $side eq "max" ? "setup" : "hold" }]
  if { ![dict exists $worst $side] } {
    fail "$check at $corner: no neighbour path was timed"
    continue
  }
  lassign [dict get $worst $side] slack where
  set text [format "%s at %s on %d neighbour pairs: worst slack %+.1f ps, limit 0, %s" $check $corner [llength $pairs] $slack $where]
  if { $slack < 0 } {
    fail $text
  } else {
    pass $text
  }
}

# worst register-to-register path anywhere in the flat design, ports aside
group_path -name ports_in -from [all_inputs -no_clocks]
group_path -name ports_out -to [all_outputs]
foreach side $sides {
  set check [expr { $side eq "max" ? "setup" : "hold" }]
  set ends [find_timing_paths -path_delay $side -path_group mx_clk -group_path_count 1 -endpoint_path_count 1]
  if { ![llength $ends] } {
    fail "$check at $corner: no register-to-register path was timed"
    continue
  }
  set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
  set endpoint [get_full_name [[[lindex $ends 0] path] pin]]
  set out [open $report a]
  puts $out "\nworst register-to-register path, [expr { $side eq "max" ? "setup" : "hold" }]"
  close $out
  report_checks -path_delay $side -path_group mx_clk -group_path_count 1 -fields {slew cap} -digits 1 >> $report
  set text [format "%s at %s on every register-to-register path: worst slack %+.1f ps, limit 0, ending at %s" \
    $check $corner $slack $endpoint]
  if { $slack < 0 } {
    fail $text
  } else {
    pass $text
  }
}

puts "report: $report"
if { $failures } {
  puts "measure_flat_timing $corner: $failures checks failed"
  exit 1
}
puts "measure_flat_timing $corner: every check holds"
