# scan chain order by clock gate
# Consecutive flip-flops of a chain that hang on different clock gates see the skew and derate
# between the gates' branches of the tree. In the placement's order most of the drain buffer's
# shift paths then missed hold or met it by a few ps, and took some 1,300 hold cells; in this order
# they take four. Each of the strip's chains is stitched again to visit the flip-flops of one clock
# gate after another: each gate's flip-flops in the order of the placement's sweep, and the gates
# in the order in which the sweep reaches them. The spare clock gates' groups stay at the end, where
# the stitch put them.
namespace eval scan_order {}
set block [ord::get_db_block]

# loads of a net, through buffers
proc scan_order::loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      lappend loads {*}[scan_order::loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# the scan input of the next flip-flop behind a net
proc scan_order::next { net } {
  foreach iterm [scan_order::loads $net] {
    if { [[$iterm getMTerm] getName] eq "SI" } {
      return $iterm
    }
  }
  return ""
}

# the clock gate in front of a flip-flop, or none
proc scan_order::gate { flop } {
  foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach { in_name out_name side } $::env(SCAN_CHAINS) {
  # the chain as the placement stitched it
  set first [scan_order::next [[$block findBTerm $in_name] getNet]]
  if { $first eq "" } {
    error "scan order: no chain behind $in_name"
  }
  set head [$first getNet]
  set chain {}
  set si $first
  while { $si ne "" } {
    set flop [$si getInst]
    lappend chain $flop
    set si [scan_order::next [[$flop findITerm QN] getNet]]
  }

  # the buffer in front of the scan output, on the last flip-flop's output
  set port_load ""
  foreach iterm [[[[lindex $chain end] findITerm QN] getNet] getITerms] {
    if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
      foreach load [[[[$iterm getInst] findITerm Y] getNet] getBTerms] {
        if { [$load getName] eq $out_name } {
          set port_load $iterm
        }
      }
    }
  }
  if { $port_load eq "" } {
    error "scan order: no buffer between the chain and $out_name"
  }

  # the flip-flops grouped by clock gate
  set groups {}
  foreach flop $chain {
    dict lappend groups [scan_order::gate $flop] $flop
  }
  set order {}
  set spare {}
  dict for { gate members } $groups {
    if { [string match spare_* $gate] } {
      lappend spare {*}$members
    } else {
      lappend order {*}$members
    }
  }
  lappend order {*}$spare

  set source $head
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $source
    set source [[$flop findITerm QN] getNet]
  }
  $port_load disconnect
  $port_load connect $source

  puts "scan order: chain $in_name to $out_name, [llength $order] scan flip-flops under [dict size $groups] clock gates"
  puts $report "chain $in_name $out_name [llength $order]"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
}
close $report
