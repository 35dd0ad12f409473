# port buffers where a port meets logic
# Ports are not buffered by the flow, since most inputs reach registers alone and every output
# leaves a register through its own output inverter. An input that also reaches a gate gets one
# buffer at its pin, so that no port drives logic directly.
proc port_meets_logic { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { ![regexp {^(SDF|DFF|ICG|BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports } {
    continue
  }
  if { [$net getSigType] in { POWER GROUND CLOCK } } {
    continue
  }
  if { [port_meets_logic $net] } {
    lappend buffered [$bterm getName]
  }
}
foreach name $buffered {
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell BUFx2_ASAP7_75t_L \
    -location [list $x $y] -buffer_name port_buffer -net_name port_buffer_net
}
puts "port buffers: [llength $buffered] inputs meet logic"

# output drivers
# An output pin is driven by its register's output inverter. With inverters of drive 1 the tile's
# view read the drain outputs' hold 10 ps optimistic at SS against flat timing, since such a driver's
# delay follows the load that each extraction gives the pin, and LVT inverters of drive 3 read 11.9 ps.
# Every output inverter has drive 5.
set resized 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "OUTPUT" || $net eq "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^INVx[1-4]_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour] } {
      replace_cell [get_cells [$inst getName]] INVx5_ASAP7_75t_$flavour
      incr resized
    }
  }
}
puts "port drivers: $resized output inverters set to drive 5"
