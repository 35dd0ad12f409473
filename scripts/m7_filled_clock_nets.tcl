foreach name {MEASURE_TOP_NETLIST MEASURE_TILE_NETLIST MEASURE_SDC} {
  if { ![file readable $::env($name)] } {
    puts "FAIL $name names no readable file: $::env($name)"
    exit 1
  }
}

# one corner's libraries, since the clock network does not depend on the corner
if { [info commands suppress_msg] ne "" } {
  suppress_msg 1212
} else {
  suppress_message STA 1212
}
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $::env(MEASURE_LIB_DIR)/asap7sc7p5t_${group}_${vt}_SS_nldm_2*]]
    if { ![llength $found] } {
      puts "FAIL no $group $vt library at SS in $::env(MEASURE_LIB_DIR)"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
}
read_verilog $::env(MEASURE_TILE_NETLIST)
read_verilog $::env(MEASURE_TOP_NETLIST)
link_design mxu
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]

# a net is a clock net when any of its pins lies in the clock network
proc clock_net { net } {
  foreach pin [get_pins -quiet -of_objects $net] {
    if { [sta::is_clock $pin] } {
      return 1
    }
  }
  return 0
}

set top {}
foreach net [get_nets *] {
  if { [clock_net $net] } {
    lappend top [get_full_name $net]
  }
}

# tile nets by their names inside the tile, over every instance
set tile {}
set instances {}
foreach cell [get_cells -quiet u_tile_*] {
  if { [get_property $cell ref_name] eq "mxu_tile" } {
    lappend instances $cell
  }
}
foreach instance $instances {
  set prefix [get_full_name $instance]/
  foreach net [get_nets -quiet $prefix*] {
    if { [clock_net $net] } {
      dict set tile [string range [get_full_name $net] [string length $prefix] end] 1
    }
  }
}
if { ![llength $top] || ![dict size $tile] || [llength $instances] != 16 } {
  puts "FAIL clock nets: [llength $top] at the top, [dict size $tile] in [llength $instances] tiles"
  exit 1
}

foreach { file names } [list $::env(MEASURE_TOP_CLOCK_NETS) $top $::env(MEASURE_TILE_CLOCK_NETS) [dict keys $tile]] {
  set out [open $file w]
  puts $out [join [lsort $names] \n]
  close $out
}
puts "clock nets: [llength $top] at the top, [dict size $tile] in the tile"
