source [file join [file dirname [info script]] measure_flat_design.tcl]
source [file join [file dirname [info script]] neighbour_pairs.tcl]
set tile_view [expr { $tile_lib eq "" ? "flat" : "liberty" }]
set table $::env(VIEW_MATCH_TABLE)
file mkdir [file dirname $table]

set pairs [neighbour_pairs $tiles]
lassign [strip_registers] strip_clock_pins strip_data_pins
if { ![llength $strip_clock_pins] } {
  give_up "no register of the strip was found"
}

# worst path of every pair: one line a pair and side, slack in ps with start and end
set sides {max min}
set lines {}
foreach pair $pairs {
  lassign $pair kind driver receiver
  foreach side $sides {
    set check [expr { $side eq "max" ? "setup" : "hold" }]
    set arguments [pair_path_arguments $kind $driver $receiver $side $strip_clock_pins $strip_data_pins $tile_view]
    set ends [find_timing_paths {*}$arguments -group_path_count 1 -endpoint_path_count 1]
    if { ![llength $ends] } {
      fail "$check of $kind $driver to $receiver: no path at $corner"
      continue
    }
    set end [lindex $ends 0]
    set startpoint [get_full_name [get_property $end startpoint]]
    set endpoint [get_full_name [get_property $end endpoint]]
    if { $driver ne "strip" && ![string match $driver/* $startpoint] } {
      fail "the worst path into $receiver's $kind pins starts at $startpoint, not in $driver"
      continue
    }
    lappend lines [format "%s %s %s %s %s %s %.2f %s %s" $corner $tile_view $check $kind $driver $receiver \
      [sta::time_sta_ui [$end slack]] $startpoint $endpoint]
  }
}
set out [open $table w]
puts $out [join $lines \n]
close $out
puts "[llength $lines] pair slacks of the $tile_view view at $corner in $table"

if { $failures } {
  puts "view_match $tile_view $corner: $failures checks failed"
  exit 1
}
