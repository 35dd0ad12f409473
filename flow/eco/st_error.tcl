# st_error also sets on a first operand accepted while a product is open
# The new term, accept & ~op_type[2] & op_type[0] & open_q, is gated by the sampled reset and ORed
# into the register's next state ahead of its hold buffers, so the new paths keep their padding.
read_db $::env(ECO_START)
set block [ord::get_db_block]
set results $::env(ECO_RESULTS)
file mkdir $results

proc fail { message } {
  puts stderr "eco: $message"
  exit 1
}

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    fail "no instance $name"
  }
  return $inst
}

proc buffer { inst } {
  expr { [string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]] }
}

proc loads { net } {
  lmap iterm [$net getITerms] { if { ![$iterm isInputSignal] } continue ; set iterm }
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# a register's output
# The scan flip-flops have QN only, so each register term arrives inverted.
proc register_qn { name } {
  set net [[[find_inst $name] findITerm QN] getNet]
  if { $net eq "NULL" } {
    fail "$name has no QN net"
  }
  return $net
}

# an input port's net behind its hold and port buffers
proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    fail "no port $name"
  }
  set net [$bterm getNet]
  while { 1 } {
    set sinks [loads $net]
    if { [llength $sinks] != 1 || ![buffer [[lindex $sinks 0] getInst]] } {
      return $net
    }
    set net [[[[lindex $sinks 0] getInst] findITerm Y] getNet]
  }
}

# sources of the new term
set state_register {u_strip.st_error$_DFF_P_}
set open_n [register_qn {u_strip.open_q$_DFF_P_}]
set ready_n [register_qn {u_strip.u_op_port.op_ready$_DFF_P_}]
set reset_n [register_qn {u_strip.rst_n$_DFF_P_}]
set type0 [port_net {op_type[0]}]
set type2 [port_net {op_type[2]}]
set valid [port_net op_valid]
set port_reset [port_net mx_rst_n]

# next state ahead of the hold buffers
set sink [[find_inst $state_register] findITerm D]
set next [$sink getNet]
while { 1 } {
  set source [driver $next]
  if { $source eq "NULL" } {
    fail "the next state of $state_register has no driver"
  }
  if { ![buffer [$source getInst]] || [llength [loads $next]] != 1 } {
    break
  }
  set sink [[$source getInst] findITerm A]
  set next [$sink getNet]
}
puts "eco: next state [$next getName] into [[$sink getInst] getName]/[[$sink getMTerm] getName]"

foreach net [list $open_n $ready_n $reset_n $type0 $type2 $valid $port_reset] {
  puts "eco: source [$net getName] driven by [[[driver $net] getInst] getName]"
}

# routing layers as the flow set them
set_routing_layers -signal M2-M7 -clock M4-M6
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# new cells
proc new_cell { master name pins } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if { $inst eq "NULL" } {
    fail "could not make $name of $master"
  }
  foreach { pin net } $pins {
    if { [string match eco_* $net] } {
      set net [odb::dbNet_create $block $net]
    }
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# Net names differ from the cells' names, which Verilog readers take as one name space.
set open_cell [new_cell NOR3x1_ASAP7_75t_L eco_st_error_open [list A $type2 B $open_n C $ready_n Y eco_open_ready]]
set accept_cell [new_cell NAND3x1_ASAP7_75t_L eco_st_error_accept \
  [list A $valid B $port_reset C $type0 Y eco_first_valid_n]]
set enable_cell [new_cell NOR2x1_ASAP7_75t_L eco_st_error_enable \
  [list A [[$accept_cell findITerm Y] getNet] B $reset_n Y eco_first_enable]]
$sink disconnect
set set_cell [new_cell AO21x1_ASAP7_75t_L eco_st_error_set [list A1 [[$open_cell findITerm Y] getNet] \
  A2 [[$enable_cell findITerm Y] getNet] B $next Y eco_st_error_next]]
$sink connect [[$set_cell findITerm Y] getNet]
set new_cells [list $open_cell $accept_cell $enable_cell $set_cell]

# room near the register
# Each new cell takes the free stretch of a row, or the nearest filler or decap that is wide
# enough, nearest to the register first. Nothing else is taken out.
set anchor [[find_inst $state_register] getBBox]
set anchor_x [expr { ([$anchor xMin] + [$anchor xMax]) / 2 }]
set anchor_y [expr { ([$anchor yMin] + [$anchor yMax]) / 2 }]
proc distance { x y } {
  global anchor_x anchor_y
  expr { abs($x - $anchor_x) + abs($y - $anchor_y) }
}

set spacers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE_SPACER" } continue
  set box [$inst getBBox]
  lappend spacers [list [distance [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box yMin]] $inst]
}
set spacers [lsort -real -index 0 $spacers]

proc row_orient { y } {
  foreach row [[ord::get_db_block] getRows] {
    if { [[$row getBBox] yMin] == $y } {
      return [$row getOrient]
    }
  }
  fail "no row at $y"
}

proc widest_first { a b } {
  expr { [[$b getMaster] getWidth] - [[$a getMaster] getWidth] }
}

set stretches {}
set removed {}
foreach inst [lsort -command widest_first $new_cells] {
  set width [[$inst getMaster] getWidth]
  set best -1
  set best_distance 0
  set i 0
  foreach stretch $stretches {
    lassign $stretch x0 x1 y
    if { $x1 - $x0 >= $width && ($best < 0 || [distance $x0 $y] < $best_distance) } {
      set best $i
      set best_distance [distance $x0 $y]
    }
    incr i
  }
  if { $best < 0 } {
    set index 0
    foreach entry $spacers {
      if { [[[lindex $entry 1] getMaster] getWidth] >= $width } break
      incr index
    }
    if { $index == [llength $spacers] } {
      fail "no filler is wide enough for [$inst getName]"
    }
    set spacer [lindex $spacers $index 1]
    set spacers [lreplace $spacers $index $index]
    set box [$spacer getBBox]
    lappend removed "[$spacer getName] [[$spacer getMaster] getName] [$box xMin] [$box yMin]"
    lappend stretches [list [$box xMin] [$box xMax] [$box yMin]]
    odb::dbInst_destroy $spacer
    set best [expr { [llength $stretches] - 1 }]
  }
  lassign [lindex $stretches $best] x0 x1 y
  $inst setOrient [row_orient $y]
  $inst setLocation $x0 $y
  $inst setPlacementStatus PLACED
  lset stretches $best [list [expr { $x0 + $width }] $x1 $y]
  puts "eco: [$inst getName] at [expr { double($x0) / [$block getDbUnitsPerMicron] }] [expr { double($y) / [$block getDbUnitsPerMicron] }] um"
}

set out [open $results/removed_cells.txt w]
puts $out [join $removed \n]
close $out
puts "eco: [llength $removed] fillers taken out"

# legalize the new cells alone
set held {}
foreach inst [$block getInsts] {
  if { $inst in $new_cells } continue
  lappend held $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach { inst status } $held {
  $inst setPlacementStatus $status
}
check_placement -verbose

# routes of the nets whose pins changed
set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && $net ni $touched } {
      lappend touched $net
    }
  }
}
foreach net $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets routed again: [lsort [lmap net $touched { $net getName }]]"
global_route -end_incremental

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 \
  -output_drc $results/route_drc.rpt -verbose 1

# fill and supplies
filler_placement -prefix ECO_FILLER_ {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
global_connect
check_placement -verbose

# results
write_db $results/mxu.odb

# The released DEF was written without the routing obstructions, as the flow's final step does.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $results/mxu.def
set physical [lsort -unique [lmap inst [$block getInsts] {
  if { [[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP} } continue
  [$inst getMaster] getName
}]]
write_verilog -remove_cells $physical $results/mxu.v

# parasitics for the timing check
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $results/mxu.spef
