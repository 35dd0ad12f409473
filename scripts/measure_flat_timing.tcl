source [file join [file dirname [info script]] measure_flat_design.tcl]
set report $::env(MEASURE_REPORT)
file mkdir [file dirname $report]
set out [open $report w]
puts $out "flat timing of mxu at $corner, func mode"
close $out

# neighbour pairs, as driver and receiver
# East: A, B, control, reset and scan e. West: drain chain and scan w. South: column path. The
# east margin turns each row's scan chain from scan_out_e back into scan_in_w of the same tile.
set pairs {}
dict for { row columns } $tiles {
  dict for { column instance } $columns {
    if { [dict exists $columns [expr { $column + 1 }]] } {
      set east [dict get $columns [expr { $column + 1 }]]
      lappend pairs [list east $instance $east] [list west $east $instance]
    } else {
      lappend pairs [list turn $instance $instance]
    }
    if { [dict exists $tiles [expr { $row + 1 }] $column] } {
      lappend pairs [list south $instance [dict get $tiles [expr { $row + 1 }] $column]]
    }
  }
  set first [dict get $columns 0]
  lappend pairs [list strip_to_tile strip $first] [list tile_to_strip $first strip]
}

set pin_names {
  east {{ab_out ab_ctl_out rst_n_east scan_out_e} {ab_in ab_ctl_in mx_rst_n scan_in_e}}
  west {{dn_out dn_out_tag scan_out_w} {dn_in dn_in_tag scan_in_w}}
  turn {{scan_out_e} {scan_in_w}}
  south {{col_out col_out_tag} {col_in col_in_tag}}
  strip_to_tile {{} {ab_in ab_ctl_in mx_rst_n scan_in_e}}
  tile_to_strip {{dn_out dn_out_tag scan_out_w} {}}
}

proc tile_pins { instance names } {
  set pins {}
  foreach name $names {
    lappend pins {*}[get_pins -quiet $instance/$name] {*}[get_pins -quiet $instance/$name\[*\]]
  }
  return $pins
}

# the strip's registers: every register of the top level outside the tiles
set strip_clock_pins {}
set strip_data_pins {}
foreach pin [all_registers -clock_pins] {
  if { ![string match u_tile_*/* [get_full_name $pin]] } {
    lappend strip_clock_pins $pin
  }
}
foreach pin [all_registers -data_pins] {
  if { ![string match u_tile_*/* [get_full_name $pin]] } {
    lappend strip_data_pins $pin
  }
}
if { ![llength $strip_clock_pins] } {
  give_up "no register of the strip was found"
}

# worst path of a pair: slack in ps, start and end, or nothing
# A tile's output pin and its partner's input pin lie on one wire, where the timer matches only the
# first of two -through points, so a pair between tiles is found through the receiving pins alone.
# Each receiving edge has one neighbour, and the start of the path shows that it is the driver.
proc worst_path { kind driver receiver side } {
  global pin_names strip_clock_pins strip_data_pins report
  lassign [dict get $pin_names $kind] out_names in_names
  set arguments [list -path_delay $side]
  if { $driver eq "strip" } {
    lappend arguments -from $strip_clock_pins -through [tile_pins $receiver $in_names]
  } elseif { $receiver eq "strip" } {
    lappend arguments -through [tile_pins $driver $out_names] -to $strip_data_pins
  } else {
    lappend arguments -through [tile_pins $receiver $in_names]
  }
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
