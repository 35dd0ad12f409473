# hold margin of registers fed over M7
# The chip's L2 wires will fill the held M7 tracks, and every other M7 track lies beside one. For
# hold, a neighbour that switches with the victim takes its coupling away: in release 1.2's run a
# scan path on a net with a long M7 run lost 11 ps at FF that way, against the 6 ps margin. The last
# hold repair therefore gives each register that an M7 net feeds more hold uncertainty, by the
# length of M7 on its input nets.
namespace eval m7_hold {
  variable base_ps 8.0
  variable per_um 0.2
  variable least_um 5.0
  variable most_ps 16.0
}

# length of a net's routed M7 wires, in um
proc m7_hold::length { net m7 } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return 0.0
  }
  set total 0
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { ![$shape isVia] && [$shape getTechLayer] eq $m7 } {
      incr total [expr { max([$shape getDX], [$shape getDY]) }]
    }
  }
  return [ord::dbu_to_microns $total]
}

# hold uncertainty on every register whose data or scan input lies on a net with M7 wires: the
# constraints' 8 ps, and 0.2 ps for each um of M7 on the longest such net up to 16 ps more
# (0.1 ps/um was lost on that scan path, from a strong driver)
proc m7_hold::apply { report } {
  variable base_ps
  variable per_um
  variable least_um
  variable most_ps
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set extra {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set length [m7_hold::length $net $m7]
    if { $length < $least_um } {
      continue
    }
    set add [expr { min($most_ps, $per_um * $length) }]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {D SI} } {
        continue
      }
      set inst [$iterm getInst]
      if { ![string match SDF* [[$inst getMaster] getName]] } {
        continue
      }
      set name [$inst getName]
      if { ![dict exists $extra $name] || [dict get $extra $name] < $add } {
        dict set extra $name $add
      }
    }
  }
  set out [open $report w]
  dict for { name add } $extra {
    set pin [get_pins [string map {[ {\[} ] {\]}} "$name/CLK"]]
    if { [llength $pin] != 1 } {
      error "m7 hold: no clock pin on $name"
    }
    set_clock_uncertainty -hold [expr { $base_ps + $add }] $pin
    puts $out [format "%-70s %5.1f" $name $add]
  }
  close $out
  puts "m7 hold: [dict size $extra] registers fed over M7 get up to $most_ps ps more hold uncertainty"
  return [dict size $extra]
}

# the constraints' own hold uncertainty again, once the repair is done
proc m7_hold::clear { report } {
  set in [open $report]
  set count 0
  foreach line [split [read -nonewline $in] \n] {
    set pin [get_pins [string map {[ {\[} ] {\]}} "[lindex $line 0]/CLK"]]
    unset_clock_uncertainty -hold $pin
    incr count
  }
  close $in
  puts "m7 hold: the extra hold uncertainty of $count registers taken off"
}
