source [file join [file dirname [info script]] measure_flat_design.tcl]

# port budgets as sign-off sets them
# The constraints place the port budgets at the clock pin nearest the mean arrival of the block's
# own registers. Sign-off times the top with the tiles as blocks, so that mean is the strip's; a flat
# session would take all 45,000 flip-flops, whose mean lies some 28 ps earlier, and read every input
# hold path that much short. The budgets are read once more, behind the parasitics, against the
# strip's register nearest the strip's mean; loads and drivers are left out, since they would need
# the parasitics read yet again.
set strip_pins {}
foreach pin [all_registers -clock_pins] {
  if { ![string match u_tile_*/* [get_full_name $pin]] } {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if { $late ne "" && $early ne "" && abs($late) < 1e6 } {
      lappend strip_pins [list [expr { ($late + $early) / 2 }] [get_full_name $pin]]
    }
  }
}
if { ![llength $strip_pins] } {
  give_up "no clock arrival at the strip's registers"
}
set mean [expr { [tcl::mathop::+ {*}[lmap entry $strip_pins { lindex $entry 0 }]] / [llength $strip_pins] }]
set reference [lindex [lsort -real -index 0 [lmap entry $strip_pins { list [expr { abs([lindex $entry 0] - $mean) }] [lindex $entry 1] }]] 0 1]
puts [format "port budgets from %s, the strip's mean clock arrival %.1f ps at %s" $reference $mean $corner]

set in [open $::env(MEASURE_SDC)]
set lines [split [read -nonewline $in] \n]
close $in
set kept {}
set replaced 0
foreach line $lines {
  if { [regexp {^\s*(set_load|set_driving_cell|source)\s} $line] } {
    continue
  }
  if { [regexp {^\s*set\s+outside\s} $line] } {
    set line "set outside \[list -clock mx_clk -reference_pin \[get_pins {$reference}\]\]"
    incr replaced
  }
  lappend kept $line
}
if { $replaced != 1 } {
  give_up "the constraints $::env(MEASURE_SDC) do not set the port budgets' reference once"
}
set budgets [file join [file dirname $::env(MEASURE_PATHS)] port_budgets_$corner.sdc]
set out [open $budgets w]
puts $out [join $kept \n]
close $out
if { [catch { read_sdc $budgets } message] } {
  give_up "the port budgets $budgets do not read: $message"
}
set_propagated_clock [all_clocks]

# the worst paths of one check, each with its start pin and its capture clock pin
# Paths come per path group, worst first. A group that returns the full count may hold more paths,
# so the slack of its last listed path bounds every path left out. Port paths are kept: the input
# and output delays stay put, while the block's clock pins move.
set check $::env(MEASURE_CHECK)
set count $::env(MEASURE_PATH_COUNT)
set side [expr { $check eq "setup" ? "max" : "min" }]
set listed {}
set groups {}
foreach group [sta::path_group_names] {
  set slacks {}
  foreach end [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count $count -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    lappend slacks $slack
    set capture [get_property $end endpoint_clock_pin]
    lappend listed [list $slack [get_full_name [get_property $end startpoint]] \
      [expr { $capture eq "" || $capture eq "NULL" ? "-" : [get_full_name $capture] }]]
  }
  dict set groups $group $slacks
}
if { ![llength $listed] } {
  give_up "no $check path was timed at $corner"
}

# the worst path over every group must be among those listed
set worst_listed [tcl::mathfunc::min {*}[lmap path $listed { lindex $path 0 }]]
foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
  if { [sta::time_sta_ui [$end slack]] < $worst_listed - 0.001 } {
    give_up "a $check path of [sta::time_sta_ui [$end slack]] ps lies in no listed group"
  }
}

set out [open $::env(MEASURE_PATHS) w]
set listed [lsort -real -index 0 [lsort -unique $listed]]
foreach path $listed {
  puts $out [format "%.3f %s %s" {*}$path]
}
set next ""
dict for { group slacks } $groups {
  if { [llength $slacks] >= $count } {
    set last [tcl::mathfunc::max {*}$slacks]
    if { $next eq "" || $last < $next } {
      set next $last
    }
  }
}
puts $out "left_out [expr { $next eq "" ? "none" : [format %.3f $next] }]"
close $out
puts "[llength $listed] $check paths at $corner from [dict size $groups] path groups, those left out from [expr { $next eq "" ? "none" : [format "%.1f ps" $next] }]"
if { $failures } {
  exit 1
}
