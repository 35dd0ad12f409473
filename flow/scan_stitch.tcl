# scan chains by location
# SCAN_CHAINS names each chain as its input port, output port and the half of the scan flip-flops
# (north or south of their median) that it takes. A chain sweeps from its input pin towards its
# output pin in slices of 4 um, and runs back and forth across the sweep from slice to slice. Every
# link joins QN to the next SI, so the data is inverted at each flip-flop. The spare flip-flops of a
# half close its chain, in a sweep of their own. In functional mode they hold whatever they powered
# up with, and at the end of a chain that value reaches only the scan output, which equivalence
# leaves out; inside a chain it would reach the next flip-flop's scan input, and the proof that
# scan_en masks it is left undecided.
set block [ord::get_db_block]
set slice [ord::microns_to_dbu 4.0]

proc centre { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc port_place { bterm } {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [centre $box]
    }
  }
  error "scan stitch: port [$bterm getName] is not placed"
}

# the net that a scan input reaches behind an input buffer
proc scan_source { bterm } {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [[$inst getMaster] getName] ne "" && [regexp {^BUF} [[$inst getMaster] getName]] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

# the tie cell that drives a scan output until the chain is joined, seen through an output buffer
proc scan_tie { bterm } {
  set net [$bterm getNet]
  for { set depth 0 } { $depth < 2 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      error "scan stitch: nothing drives [$bterm getName]"
    }
    set master [[$driver getMaster] getName]
    if { [regexp {^TIE(HI|LO)} $master] } {
      return [list $driver $net]
    }
    if { ![regexp {^BUF} $master] } {
      error "scan stitch: [$bterm getName] is driven by $master, not by a tie cell"
    }
    set net [[$driver findITerm A] getNet]
  }
  error "scan stitch: no tie cell behind [$bterm getName]"
}

# A scan output that was tied had no port buffer, because port buffering skips constant outputs.
# The chain's last flip-flop then reaches the port through a buffer of the same master as the other
# output ports' buffers, placed on that flip-flop for legalizing. Where no port has a buffer, it is a
# BUFx2, since the flip-flop's output also drives logic.
proc port_buffer { block source port_net port last_flop } {
  set master ""
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL" } {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if { [$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
        set master [[$iterm getInst] getMaster]
        break
      }
    }
    if { $master ne "" } {
      break
    }
  }
  if { $master eq "" } {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  }
  set buffer [odb::dbInst_create $block $master scan_buffer_[regsub -all {[][]} [$port getName] _]]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni { POWER GROUND } } {
      [$buffer findITerm [$mterm getName]] connect [expr { [$mterm getIoType] eq "OUTPUT" ? $port_net : $source }]
    }
  }
  $buffer setLocation {*}[$last_flop getLocation]
  $buffer setPlacementStatus PLACED
  global_connect
}

proc sweep { flops from to slice } {
  lassign $from x0 y0
  lassign $to x1 y1
  set dx [expr { double($x1 - $x0) }]
  set dy [expr { double($y1 - $y0) }]
  set length [expr { hypot($dx, $dy) }]
  if { $length < 1 } {
    set dx 1.0
    set dy 0.0
    set length 1.0
  }
  set ux [expr { $dx / $length }]
  set uy [expr { $dy / $length }]
  set placed {}
  foreach flop $flops {
    lassign [centre [$flop getBBox]] x y
    set along [expr { ($x - $x0) * $ux + ($y - $y0) * $uy }]
    set across [expr { -($x - $x0) * $uy + ($y - $y0) * $ux }]
    lappend placed [list [expr { int(floor($along / $slice)) }] $across $flop]
  }
  set order {}
  set turn 0
  set slices [lsort -integer -unique [lmap item $placed { lindex $item 0 }]]
  foreach index $slices {
    set members [lsearch -all -inline -integer -index 0 $placed $index]
    set members [lsort -real -index 1 [expr { $turn ? "-decreasing" : "-increasing" }] $members]
    lappend order {*}[lmap item $members { lindex $item 2 }]
    set turn [expr { !$turn }]
  }
  return $order
}

set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^SDFH} [[$inst getMaster] getName]] } {
    lappend flops [list [lindex [centre [$inst getBBox]] 1] $inst]
  }
}
if { ![llength $flops] } {
  error "scan stitch: the design has no scan flip-flops"
}
set flops [lsort -integer -index 0 $flops]
set half [expr { [llength $flops] / 2 }]
set halves [dict create \
  south [lmap item [lrange $flops 0 [expr { $half - 1 }]] { lindex $item 1 }] \
  north [lmap item [lrange $flops $half end] { lindex $item 1 }]]

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach { in_name out_name side } $::env(SCAN_CHAINS) {
  set in_port [$block findBTerm $in_name]
  set out_port [$block findBTerm $out_name]
  if { $in_port eq "NULL" || $out_port eq "NULL" } {
    error "scan stitch: no port $in_name or $out_name"
  }
  set functional {}
  set spare {}
  foreach flop [dict get $halves $side] {
    if { [string match spare_* [$flop getName]] } {
      lappend spare $flop
    } else {
      lappend functional $flop
    }
  }
  set order [concat [sweep $functional [port_place $in_port] [port_place $out_port] $slice] \
    [sweep $spare [port_place $in_port] [port_place $out_port] $slice]]

  set source [scan_source $in_port]
  foreach flop $order {
    [$flop findITerm SI] connect $source
    set source [[$flop findITerm QN] getNet]
  }

  lassign [scan_tie $out_port] tie tie_net
  odb::dbInst_destroy $tie
  if { [llength [$tie_net getBTerms]] } {
    port_buffer $block $source $tie_net $out_port [lindex $order end]
  } else {
    foreach iterm [$tie_net getITerms] {
      $iterm connect $source
    }
    odb::dbNet_destroy $tie_net
  }

  puts "scan stitch: chain $in_name to $out_name, [llength $order] scan flip-flops, the last [llength $spare] of them spares"
  puts $report "chain $in_name $out_name [llength $order]"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
}
close $report

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
