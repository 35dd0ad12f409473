set corner FF
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $::env(M7_HOLD_LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]]
    if { ![llength $found] } {
      error "no $group $vt library at $corner in $::env(M7_HOLD_LIB_DIR)"
    }
    read_liberty [lindex $found 0]
  }
}

# flat design, the tiles by their routed netlist
read_verilog $::env(M7_HOLD_TILE_NETLIST)
read_verilog $::env(M7_HOLD_TOP_NETLIST)
link_design mxu
read_sdc $::env(M7_HOLD_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(M7_HOLD_TOP_SPEF)
set tiles [get_cells -filter "ref_name == mxu_tile" u_tile_*]
if { [llength $tiles] != 16 } {
  error "[llength $tiles] tiles in the flat netlist, not 16"
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(M7_HOLD_TILE_SPEF)
}

# A driver without loads, such as an unused carry output, needs no parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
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
  error "$unannotated loaded drivers have no parasitics"
}

# worst hold slack of each strip register over its data pins, in ps
set worst {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if { [string match u_tile_*/* $name] } {
    continue
  }
  set slack [get_property $pin slack_min]
  if { ![string is double -strict $slack] } {
    continue
  }
  set register [string range $name 0 [string last / $name]-1]
  if { ![dict exists $worst $register] || $slack < [dict get $worst $register] } {
    dict set worst $register $slack
  }
}
if { ![dict size $worst] } {
  error "no strip register has a hold check"
}

set out [open $::env(M7_HOLD_SLACKS) w]
dict for { register slack } $worst {
  puts $out [format "%s %.2f" $register $slack]
}
close $out
puts "hold slacks of [dict size $worst] strip registers at $corner written to $::env(M7_HOLD_SLACKS)"
