# release 1.5: st_error also set by an operand taken while no product is open
# The new term, ~open_q & accept & ~op_type[2] & ~op_type[0], gated by the sampled reset, is built
# from one spare cluster of the strip and ORed into the status register's next state ahead of the
# register's two inverters. Only wiring changes: the session holds every other net as special wiring,
# routes the change's nets on M2 to M4 and writes them out for the splice into the released layout.
foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_START)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set results $::env(METAL_RESULTS)
file mkdir $results

proc fail { message } {
  puts stderr "metal: $message"
  exit 1
}

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    fail "no instance $name"
  }
  return $inst
}

proc pin { inst name } {
  set iterm [$inst findITerm $name]
  if { $iterm eq "NULL" } {
    fail "no pin $name on [$inst getName]"
  }
  return $iterm
}

proc master { inst } {
  [$inst getMaster] getName
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc passes { inst } {
  expr { [string match BUF* [master $inst]] || [string match HB* [master $inst]] }
}

# layers that a net's wiring uses
proc wire_layers { net } {
  set layers {}
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return $layers
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        lappend layers [$layer getName]
      }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  lsort -unique $layers
}

# the status register and its next state
# The data pin is reached through an even chain of inverters from the gate that builds the old next
# state. The new OR goes ahead of the chain, so that the chain stays as it is.
set register [find_inst {u_strip.st_error$_DFF_P_}]
set chain {}
set next_state [[pin $register D] getNet]
while { 1 } {
  set source [driver $next_state]
  if { $source eq "NULL" } {
    fail "the status register's data net [$next_state getName] has no driver"
  }
  set inst [$source getInst]
  if { ![string match INV* [master $inst]] } {
    break
  }
  lappend chain $inst
  set next_state [[pin $inst A] getNet]
}
if { [llength $chain] % 2 } {
  fail "an odd chain of [llength $chain] inverters drives the status register"
}
if { [llength [$next_state getITerms]] != 2 } {
  fail "the old next state [$next_state getName] has other loads"
}
set chain_input [pin [lindex $chain end] A]
puts "metal: old next state [$next_state getName] from [[$source getInst] getName] ([master [$source getInst]]),\
  [llength $chain] inverters to the register"

# the next state's fan-in, up to registers and ports
set cone {}
set frontier [list $next_state]
while { [llength $frontier] } {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if { [dict exists $cone [$net getName]] } continue
  dict set cone [$net getName] 1
  set source [driver $net]
  if { $source eq "NULL" } continue
  set inst [$source getInst]
  if { [string match SDF* [master $inst]] } continue
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend frontier [$iterm getNet]
    }
  }
}

# the nets of a signal's buffer tree, and the latest of them that the next state reads
# Taking the latest keeps the port's hold buffers on the new paths too.
proc tree { net } {
  set nets {}
  set frontier [list $net]
  while { [llength $frontier] } {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } continue
      set inst [$iterm getInst]
      if { [passes $inst] } {
        lappend frontier [output_net $inst]
      }
    }
  }
  return $nets
}

proc buffered { net cone } {
  set best NULL
  foreach net [tree $net] {
    if { [dict exists $cone [$net getName]] } {
      set best $net
    }
  }
  if { $best eq "NULL" } {
    fail "the old next state reads nothing of [$net getName]"
  }
  return $best
}

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    fail "no port $name"
  }
  $bterm getNet
}

# the term's signals
# The scan flip-flops have QN only: the sampled reset arrives as ~rst_n, and open_q through the
# inverter that the old next state reads it by.
set reset_n_low [[pin [find_inst {u_strip.rst_n$_DFF_P_}] QN] getNet]
set open_low [[pin [find_inst {u_strip.open_q$_DFF_P_}] QN] getNet]
set open_high NULL
foreach iterm [$open_low getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isInputSignal] && [string match INV* [master $inst]] && [dict exists $cone [[output_net $inst] getName]] } {
    set open_high [output_net $inst]
  }
}
if { $open_high eq "NULL" } {
  fail "no inverter of open_q feeds the old next state"
}
set type_0 [buffered [port_net {op_type[0]}] $cone]
set type_2 [buffered [port_net {op_type[2]}] $cone]

# accept: the gate that op_valid, mx_rst_n and op_ready meet in
set trees {}
foreach port {op_valid mx_rst_n op_ready} {
  dict set trees $port [lmap net [tree [port_net $port]] { $net getName }]
}
set accept NULL
foreach net [tree [port_net op_valid]] {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } continue
    set inst [$iterm getInst]
    if { ![string match AND3* [master $inst]] } continue
    set inputs [lmap other [$inst getITerms] {
      if { ![$other isInputSignal] } continue
      [$other getNet] getName
    }]
    set met 0
    dict for { port names } $trees {
      foreach name $inputs {
        if { $name in $names } {
          incr met
          break
        }
      }
    }
    if { $met == 3 } {
      set accept [buffered [output_net $inst] $cone]
    }
  }
}
if { $accept eq "NULL" } {
  fail "no gate takes op_valid, mx_rst_n and op_ready together"
}
set signals [list reset_n_low $reset_n_low open_high $open_high accept $accept type_0 $type_0 type_2 $type_2 \
  next_state $next_state]
foreach { role net } $signals {
  puts "metal: $role on [$net getName], driven by [[[driver $net] getInst] getName], layers [wire_layers $net]"
}

# the nearest spare cluster of the strip
# Distances run from the centroid of the pins that the change joins.
set points {}
foreach { role net } $signals {
  lappend points [[[driver $net] getInst] getLocation]
}
lappend points [[$chain_input getInst] getLocation]
set centre_x [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }]
set centre_y [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]
set cluster ""
set nearest 0
foreach inst [$block getInsts] {
  if { ![regexp {^(spare_\d+_\d+)_tie_low$} [$inst getName] -> name] } continue
  if { [[$inst getMaster] getName] ne "TIELOx1_ASAP7_75t_L" } continue
  lassign [$inst getLocation] x y
  set distance [expr { abs($x - $centre_x) + abs($y - $centre_y) }]
  if { $cluster eq "" || $distance < $nearest } {
    set cluster $name
    set nearest $distance
  }
}
if { $cluster eq "" } {
  fail "no spare cluster"
}
puts [format "metal: cluster %s, %.2f um from the centroid of the joined pins" $cluster [ord::dbu_to_microns $nearest]]
set tie_low [output_net [find_inst ${cluster}_tie_low]]
set tie_high [output_net [find_inst ${cluster}_tie_high]]

# the gates
#   open_clear   NOR2   ~rst_n, open_q        rst_n & ~open_q
#   type_clear   NOR2   op_type[0], [2]       ~op_type[0] & ~op_type[2]
#   term_low     NAND2  both above            ~(rst_n & ~open_q & ~op_type[0] & ~op_type[2])
#   term         INV    term_low
#   next_low     AOI22  old next state & 1, term & accept
#   next         INV    next_low              new next state, into the register's inverters
set gates [list \
  open_clear nor_0  {A reset_n_low B open_high} \
  type_clear nor_1  {A type_0 B type_2} \
  term_low   nand_0 {A open_clear B type_clear} \
  term       inv_0  {A term_low} \
  next_low   aoi22  {A1 next_state A2 tie_high B1 term B2 accept} \
  next       inv_1  {A next_low}]

set used {}
set new_nets {}
foreach { role spare inputs } $gates {
  set inst [find_inst ${cluster}_$spare]
  set net [odb::dbNet_create $block metal_st_error_$role]
  $net setSigType SIGNAL
  [lindex [lmap iterm [$inst getITerms] { if { ![$iterm isOutputSignal] } continue ; set iterm }] 0] connect $net
  dict set signals $role $net
  lappend new_nets $net
  lappend used $inst
}
foreach { role spare inputs } $gates {
  set inst [find_inst ${cluster}_$spare]
  foreach { name source } $inputs {
    set iterm [pin $inst $name]
    set old [$iterm getNet]
    if { $old ne $tie_low && $old ne $tie_high } {
      fail "[$inst getName]/$name is on [$old getName], not on its cluster's ties"
    }
    $iterm disconnect
    if { $source eq "tie_high" } {
      $iterm connect $tie_high
    } else {
      $iterm connect [dict get $signals $source]
    }
  }
}
$chain_input disconnect
$chain_input connect [dict get $signals next]
puts "metal: [join [lmap inst $used { list [$inst getName] [master $inst] }] {, }]"

# every net whose pins changed, and their layers
# A net that gains a load is routed again whole. Its wiring must lie on M1 to M4 already, or the
# layers above would change.
set changed [concat [list $tie_low $tie_high] [lmap { role net } $signals { set net }]]
set changed [lsort -unique $changed]
foreach net $changed {
  set high [lsearch -all -inline -regexp [wire_layers $net] {^(M[5-9]|V[4-8]|VIA[4-8][5-9])$}]
  if { [llength $high] } {
    fail "[$net getName] is wired on [join $high {, }]"
  }
}

# hold every other net as special wiring
set held 0
foreach net [$block getNets] {
  if { [$net isSpecial] || $net in $changed } continue
  $net setSpecial
  incr held
  set wire [$net getWire]
  if { $wire eq "NULL" } continue
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}
puts "metal: $held nets held as special wiring"

# route the change's nets on M2 to M4
foreach net $changed {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "metal: [llength $changed] nets routed: [join [lsort [lmap net $changed { $net getName }]] {, }]"
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -droute_end_iter 64 \
  -output_drc $results/route_drc.rpt -verbose 1

# the change's nets as routed
foreach net [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $changed] {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    fail "[$net getName] was not routed"
  }
  puts [format "metal: routed %-28s %3d pins %6.2f um on %s" [$net getName] [llength [$net getITerms]] \
    [ord::dbu_to_microns [$wire getLength]] [join [wire_layers $net] {, }]]
}

# results for the splice
write_def $results/scratch.def
set out [open $results/changed_nets.txt w]
puts $out [join [lsort [lmap net $changed { $net getName }]] \n]
close $out
set out [open $results/spares_used.txt w]
puts $out "# spare cells that the change in metal uses, cluster $cluster"
foreach inst $used {
  puts $out [$inst getName]
}
close $out
