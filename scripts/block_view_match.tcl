set corner $::env(MEASURE_CORNER)
set mode $::env(BLOCK_MATCH_MODE)
set table $::env(BLOCK_MATCH_TABLE)
file mkdir [file dirname $table]
set block_lib [expr { [info exists ::env(MEASURE_BLOCK_LIB)] ? $::env(MEASURE_BLOCK_LIB) : "" }]
set block_view [expr { $block_lib eq "" ? "flat" : "view" }]

proc fail { text } {
  global failures
  puts "FAIL $text"
  incr failures
}

proc give_up { text } {
  fail $text
  puts "the measurement could not run"
  exit 1
}

# the mode's constraints with every port delay at zero from mx_clk's edge
# The port budgets of the mode are taken relative to a register near the mean clock arrival of the
# session, which differs between a Liberty cell and the flat block. Both sessions therefore time
# the ports from the clock's own edge. Drivers, loads, derates, uncertainty and case analysis stay.
if { ![file readable $::env(BLOCK_MATCH_SDC)] } {
  give_up "no readable constraints $::env(BLOCK_MATCH_SDC)"
}
set in [open $::env(BLOCK_MATCH_SDC)]
set lines [split [read -nonewline $in] \n]
close $in
if { [llength [lsearch -all -regexp $lines {\\\s*$}]] } {
  give_up "$::env(BLOCK_MATCH_SDC) continues a line, which the port delays cannot be taken out of"
}
set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_input_delay|set_output_delay|source|set\s+outside)\s}]
lappend kept "set_input_delay 0 -clock mx_clk \[all_inputs -no_clocks\]" "set_output_delay 0 -clock mx_clk \[all_outputs\]"
set port_sdc [file rootname $table].sdc
set out [open $port_sdc w]
puts $out [join $kept \n]
close $out
set ::env(MEASURE_SDC) $port_sdc

# the flat block, or a wrapper with the block's view as one cell
if { $block_view eq "flat" } {
  source [file join [file dirname [info script]] measure_flat_design.tcl]
} else {
  set failures 0
  if { [info commands suppress_msg] ne "" } {
    suppress_msg 1212
  } else {
    suppress_message STA 1212
  }
  foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob -nocomplain $::env(MEASURE_LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]]
      if { ![llength $found] } {
        give_up "no $group $vt library at $corner in $::env(MEASURE_LIB_DIR)"
      }
      read_liberty [lindex $found 0]
    }
  }
  if { ![file readable $block_lib] || [catch { read_liberty $block_lib } message] } {
    give_up "the block's view $block_lib does not read"
  }
  set cell [lindex [get_lib_cells -quiet */mxu] end]
  if { $cell eq "" } {
    give_up "$block_lib holds no cell mxu"
  }

  # every port of the cell wired to a port of the same name
  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while { [$ports has_next] } {
    set port [$ports next]
    if { [$port is_pwr_gnd] } {
      continue
    }
    set bit $port
    set range ""
    if { [$port is_bus] } {
      set indices {}
      set members [$port member_iterator]
      while { [$members has_next] } {
        set bit [$members next]
        regexp {\[(\d+)\]$} [$bit name] -> index
        lappend indices $index
      }
      $members finish
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend names [$port name]
    lappend declarations "  [sta::liberty_port_direction $bit] $range[$port name];"
    lappend connections "    .[$port name]([$port name])"
  }
  $ports finish
  set wrapper [file rootname $table]_wrapper.v
  set out [open $wrapper w]
  puts $out "module mxu_wrapper ([join $names {, }]);"
  puts $out [join $declarations \n]
  puts $out "  mxu u_block (\n[join $connections ,\n]\n  );\nendmodule"
  close $out
  read_verilog $wrapper
  if { [catch { link_design mxu_wrapper } message] } {
    give_up "the wrapper does not link: $message"
  }
  set ::clock_tree_built 1
  if { [catch { read_sdc $port_sdc } message] } {
    give_up "the constraints $port_sdc do not read: $message"
  }
  set_propagated_clock [all_clocks]
}
puts "ports timed from mx_clk's edge by $port_sdc"

# worst slack of every port: setup and hold into the first registers, and the output's late and
# early arrival
set lines {}
set timed 0
set data_inputs [lmap port [all_inputs -no_clocks] { get_full_name $port }]
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  if { $direction eq "input" && $port ni $data_inputs } {
    continue
  }
  if { $direction eq "input" } {
    set checks { setup max hold min }
    set where -from
  } elseif { $direction eq "output" } {
    set checks { output_max max output_min min }
    set where -to
  } else {
    give_up "port $port is $direction"
  }
  foreach { check side } $checks {
    set worst ""
    foreach end [find_timing_paths $where $object -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$end slack]]
      if { $worst eq "" || $slack < [lindex $worst 0] } {
        set far [expr { $direction eq "input" ? [get_property $end endpoint] : [get_property $end startpoint] }]
        set worst [list $slack [get_full_name $far]]
      }
    }
    if { $worst eq "" } {
      set value [sta::pin_sim_logic_value [sta::get_port_pin_error port $object]]
      lappend lines [format "%s %s %s %s %s %s %s" $corner $mode $block_view $port $check \
        [expr { $value in {0 1} ? "constant" : "untimed" }] -]
      continue
    }
    lappend lines [format "%s %s %s %s %s %.2f %s" $corner $mode $block_view $port $check {*}$worst]
    incr timed
  }
}
set out [open $table w]
puts $out [join $lines \n]
close $out
puts "$timed port slacks of the $block_view block in $mode mode at $corner in $table"

if { $failures } {
  puts "block_view_match $block_view $mode $corner: $failures checks failed"
  exit 1
}
