set corner $::env(MEASURE_CORNER)
set failures 0

proc fail { text } {
  global failures
  puts "FAIL $text"
  incr failures
}

proc pass { text } {
  puts "PASS $text"
}

proc note { text } {
  puts "note: $text"
}

# stop at once when an input is missing or unreadable, since nothing after it can be measured
proc give_up { text } {
  fail $text
  puts "the measurement could not run"
  exit 1
}

# The tiles are timed by their netlist and parasitics, or by a Liberty view where MEASURE_TILE_LIB
# names one.
set tile_lib [expr { [info exists ::env(MEASURE_TILE_LIB)] ? $::env(MEASURE_TILE_LIB) : "" }]
set inputs [expr { $tile_lib eq "" ? {MEASURE_TILE_NETLIST MEASURE_TILE_SPEF} : {MEASURE_TILE_LIB} }]
foreach name [concat MEASURE_TOP_NETLIST MEASURE_TOP_SPEF MEASURE_SDC $inputs] {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    give_up "$name names no readable file: [expr { [info exists ::env($name)] ? $::env($name) : {unset} }]"
  }
}
if { [info exists ::env(MEASURE_DRY_RUN)] && $::env(MEASURE_DRY_RUN) } {
  note "dry run: placed layouts with estimated wires and no clock tree, so the figures are no result"
}

# kit libraries of the corner, every threshold voltage that the netlists may use
# The kit has a second, later SIMPLE RVT library at FF; the first release is taken, as at the other
# corners and in the flow.
# The kit's SIMPLE libraries hold timing groups on output pins, which the reader warns of and drops.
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

# flat netlist, or the top's with the tiles' view
if { $tile_lib eq "" } {
  read_verilog $::env(MEASURE_TILE_NETLIST)
} elseif { [catch { read_liberty $tile_lib } message] } {
  give_up "the tile's view $tile_lib does not read: $message"
} else {
  note "tiles timed by their Liberty view $tile_lib"
}
read_verilog $::env(MEASURE_TOP_NETLIST)
if { [catch { link_design mxu } message] || [info commands ::sta::top_instance] eq "" } {
  give_up "the netlists do not link as mxu: $message"
}
set tiles {}
foreach cell [get_cells u_tile_*] {
  if { [regexp {^u_tile_([0-9]+)_([0-9]+)$} [get_full_name $cell] -> row column]
       && [get_property $cell ref_name] eq "mxu_tile" && [$cell is_leaf] == ($tile_lib ne "") } {
    dict set tiles $row $column [get_full_name $cell]
  }
}
set tile_count [tcl::mathop::+ {*}[lmap row [dict keys $tiles] { dict size [dict get $tiles $row] }]]
if { [dict size $tiles] != 4 || $tile_count != 16 } {
  give_up "the flat netlist holds $tile_count linked tiles u_tile_R_C in [dict size $tiles] rows, not 16 in 4"
}

# constraints of the functional mode, with the clock tree built
# A dry run on placed layouts may ask for ideal clocks, since there is no tree to propagate through.
set ideal [expr { [info exists ::env(MEASURE_IDEAL_CLOCKS)] && $::env(MEASURE_IDEAL_CLOCKS) }]
set ::clock_tree_built [expr { !$ideal }]
if { [catch { read_sdc $::env(MEASURE_SDC) } message] } {
  give_up "the constraints $::env(MEASURE_SDC) do not read: $message"
}
if { $ideal } {
  note "ideal clocks"
} else {
  set_propagated_clock [all_clocks]
}

# parasitics, read after the constraints' loads
# Each file gives its own hierarchy divider; a flat layout whose names hold a slash is written with
# another one, so the reader takes the file's divider for that file alone.
proc read_parasitics { file args } {
  set divider /
  set in [open $file]
  while { [gets $in line] >= 0 && ![string match {\*D_NET*} $line] } {
    if { [regexp {^\*DIVIDER\s+(\S)} $line -> divider] } {
      break
    }
  }
  close $in
  sta::set_path_divider $divider
  set status [catch { read_spef {*}$args $file } message]
  sta::set_path_divider /
  if { $status } {
    give_up "parasitics $file do not read: $message"
  }
}

read_parasitics $::env(MEASURE_TOP_SPEF)
if { $tile_lib eq "" } {
  dict for { row columns } $tiles {
    dict for { column instance } $columns {
      read_parasitics $::env(MEASURE_TILE_SPEF) -path $instance
    }
  }
}
# A driver whose net has no load, such as an adder's unused carry output, needs no parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found\s+(\d+)\s+unannotated} $annotation -> listed] } {
  give_up "the parasitic annotation report was not understood"
}
set unannotated 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if { $name eq "" || [string match Found* $name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" || [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] > 1 } {
    incr unannotated
  }
}
if { $unannotated } {
  fail "$unannotated driver pins have no parasitics at $corner"
} else {
  pass "every driver pin has parasitics at $corner"
}

# registers without a clock would drop out of every figure
with_output_to_variable unclocked { check_setup -no_clock }
if { [regexp {(\d+) unclocked register} $unclocked -> count] } {
  fail "$count register clock pins see no clock at $corner"
}
