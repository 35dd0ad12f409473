# worst slacks of one level, mode and corner from the hand-off files alone
# The session reads the kit's libraries, the hand-off netlist, parasitics and constraints, and for
# the top the tile's Liberty view, with nothing else sourced. It writes one line a check: level,
# mode, corner, check, slack in ps, start and end, the checks named as sign-off names them.
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

proc give_up { message } {
  puts "FAIL $message"
  exit 1
}

foreach name {CHECK_NETLIST CHECK_SPEF CHECK_SDC CHECK_LIB_DIR CHECK_TABLE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    give_up "$name is not set"
  }
}
foreach file [concat $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
  if { ![file readable $file] } {
    give_up "$file cannot be read"
  }
}

# a hand-off constraint file must read on its own
foreach file $::env(CHECK_SDC) {
  set in [open $file]
  set text [read $in]
  close $in
  if { [regexp -line {^\s*source\s} $text] || [regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $text] } {
    give_up "$file sources a file or calls the sign-off helper"
  }
}

suppress_msg 1212
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $::env(CHECK_LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]]
    if { ![llength $found] } {
      give_up "no $group $vt library at $corner in $::env(CHECK_LIB_DIR)"
    }
    read_liberty [lindex $found 0]
  }
}
if { [info exists ::env(CHECK_MACRO_LIB)] && $::env(CHECK_MACRO_LIB) ne "" } {
  read_liberty $::env(CHECK_MACRO_LIB)
}
read_verilog $::env(CHECK_NETLIST)
if { [catch { link_design $level } message] } {
  give_up "the netlist does not link as $level: $message"
}
foreach file $::env(CHECK_SDC) {
  if { [catch { read_sdc $file } message] } {
    give_up "$file does not read: $message"
  }
}
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(CHECK_SPEF)] 1]
if { [catch { read_spef $::env(CHECK_SPEF) } message] } {
  give_up "parasitics $::env(CHECK_SPEF) do not read: $message"
}
sta::set_path_divider /

# worst path to an output port, and to any other endpoint
# A search frees the paths of the one before, so each path is written out before the next search.
proc path_line { name path } {
  format "%s %s %s %s %.2f %s %s" $::level $::mode $::corner $name [sta::time_sta_ui [$path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set outputs [all_outputs]
set lines {}
foreach side {max min} check {setup hold} {
  if { [llength $outputs] } {
    set ends [find_timing_paths -path_delay $side -to $outputs -group_path_count 1 -endpoint_path_count 1]
    if { ![llength $ends] } {
      give_up "no output_$check path at $corner in mode $mode"
    }
    lappend lines [path_line output_$check [lindex $ends 0]]
  }
  set inner ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    if { ![[get_property $end endpoint] is_top_level_port] } {
      set inner [path_line $check $end]
      break
    }
  }
  if { $inner eq "" } {
    give_up "no $check path to a register or a tile at $corner in mode $mode"
  }
  lappend lines $inner
}
set out [open $::env(CHECK_TABLE) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

# worst slack at every endpoint, registers and output ports, in ps
if { [info exists ::env(CHECK_ENDPOINTS)] && $::env(CHECK_ENDPOINTS) ne "" } {
  set out [open $::env(CHECK_ENDPOINTS) w]
  set count 0
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
      puts $out [format "%s %s %.3f" $side [get_full_name [get_property $end endpoint]] \
        [sta::time_sta_ui [$end slack]]]
      incr count
    }
  }
  close $out
  puts "$count endpoint slacks in $::env(CHECK_ENDPOINTS)"
}
