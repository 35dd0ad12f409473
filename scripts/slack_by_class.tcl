# worst setup or hold slack by path class, from sign-off's list of endpoint slacks
# SLACK_TSV is sign-off's timing/MODE/CORNER/sta.tsv of one level; SLACK_CHECK is max or min.
# Each endpoint holds its worst path and that path's startpoint. A line that is neither a slack
# nor one of the file's other records stops the script, as does a file with no slack at all.

set tsv $::env(SLACK_TSV)
set check $::env(SLACK_CHECK)
set out_file $::env(SLACK_OUT)

# classes, first match wins: endpoint pattern, startpoint pattern
set classes {
  scan          {^scan_out|scan_out_[ew]$}       {^scan_in}
  ports         {^[^/.]+$}                      {^[^/.]+$}
  clock_gates   {u_icg/ENA$}                    {}
  tile_inputs   {^u_tile_[0-9]_[0-9]/}          {}
  tile_outputs  {}                              {^u_tile_[0-9]_[0-9]/}
  strip_s0      {^u_strip\.u_op_port\.}         {}
  strip_drain   {^u_strip\.u_drain_buffer\.}    {}
  strip_s2      {^u_strip\.ab_out}              {}
  strip_s1      {^u_strip\.}                    {}
  e1            {u_adder\.e1_}                  {}
  e2            {u_adder\.e2_}                  {}
  e3            {\.(bank_[0-2]|result|result_done|used_[0-9])(\[|\$|/)} {}
  multiplier    {u_mul\.}                       {}
  column        {^u_col_path\.}                 {}
  drain         {^dn_out}                       {}
  lane_control  {^g_lane\[}                     {}
  t0_feedthrough {}                             {}
}

set known {sdc call cell cell_arc clock end loaded macro_pin nearest port reference register sink width worst slack}
set in [open $tsv]
set count 0
array set worst {}
array set ends {}
array set failing {}
while { [gets $in line] >= 0 } {
  set fields [split $line \t]
  set kind [lindex $fields 0]
  if { $kind ni $known } {
    error "unread line in $tsv: $line"
  }
  if { $kind ne "slack" || [lindex $fields 1] ne $check } {
    continue
  }
  set slack [lindex $fields 4]
  set end [lindex $fields 5]
  set start [lindex $fields 6]
  if { ![string is double -strict $slack] } {
    error "slack is not a number in $tsv: $line"
  }
  incr count
  foreach { class end_pattern start_pattern } $classes {
    set hit 0
    if { $end_pattern ne "" && [regexp $end_pattern $end] } {
      set hit 1
    }
    if { $start_pattern ne "" && [regexp $start_pattern $start] } {
      set hit 1
    }
    if { $end_pattern eq "" && $start_pattern eq "" } {
      set hit 1
    }
    if { $hit } {
      break
    }
  }
  incr ends($class)
  if { $slack < 0 } {
    incr failing($class)
  }
  if { ![info exists worst($class)] || $slack < [lindex $worst($class) 0] } {
    set worst($class) [list $slack $end $start]
  }
}
close $in
if { $count == 0 } {
  error "no $check slack in $tsv"
}

set out [open $out_file w]
puts $out [format "%-15s %9s %7s %8s  %s" class worst_ps ends failing "worst path (start -> end)"]
foreach { class end_pattern start_pattern } $classes {
  if { ![info exists worst($class)] } {
    continue
  }
  lassign $worst($class) slack end start
  set fail [expr { [info exists failing($class)] ? $failing($class) : 0 }]
  puts $out [format "%-15s %9.1f %7d %8d  %s -> %s" $class [expr { $slack * 1000 }] $ends($class) $fail $start $end]
}
close $out
puts "slack by class: $count endpoints of $tsv in $out_file"
