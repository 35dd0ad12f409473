source [file join [file dirname [info script]] measure_flat_design.tcl]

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
  foreach end [find_timing_paths -path_group $group -path_delay $side -group_path_count $count -endpoint_path_count 1] {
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
