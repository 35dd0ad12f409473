source [file join [file dirname [info script]] measure_layout.tcl]

# the specification's cluster: role, master and the inputs that a tie cell holds
set cluster_members {
  nand_0 NAND2x1_ASAP7_75t_L {A B}
  nand_1 NAND2x1_ASAP7_75t_L {A B}
  nor_0 NOR2x1_ASAP7_75t_L {A B}
  nor_1 NOR2x1_ASAP7_75t_L {A B}
  inv_0 INVx1_ASAP7_75t_L {A}
  inv_1 INVx1_ASAP7_75t_L {A}
  aoi22 AOI22x1_ASAP7_75t_L {A1 A2 B1 B2}
  oai22 OAI22x1_ASAP7_75t_L {A1 A2 B1 B2}
  xor2 XOR2x1_ASAP7_75t_L {A B}
  buffer BUFx4_ASAP7_75t_L {A}
  gate ICGx1_ASAP7_75t_R {ENA}
  flop_0 SDFHx1_ASAP7_75t_L {D}
  flop_1 SDFHx1_ASAP7_75t_L {D}
  tie_high TIEHIx1_ASAP7_75t_L {}
  tie_low TIELOx1_ASAP7_75t_L {}
}
set outputs {nand_0 Y nand_1 Y nor_0 Y nor_1 Y inv_0 Y inv_1 Y aoi22 Y oai22 Y xor2 Y buffer Y}
set run_order {nand_0 nand_1 nor_0 nor_1 inv_0 inv_1 aoi22 tie_high tie_low oai22 xor2 buffer gate flop_0 flop_1}

# Repair may rebuffer a scan link with a pair of inverters, so links are traced through those too.
proc is_buffer { inst } {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# input pins and ports behind a net, through buffers, inverters and delay cells
proc loads_through_buffers { net } {
  set loads {}
  if { $net eq "NULL" } {
    return {}
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      lappend loads {*}[loads_through_buffers [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

# the port or cell that drives a net, through buffers: {port name} or {cell inst}, or {}
proc source_through_buffers { net } {
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return {}
    }
    if { ![is_buffer $driver] } {
      return [list cell $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc driver_of { net } {
  if { $net eq "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# flip-flops of a chain from its input port to its output port
proc chain_flops { block in_name out_name } {
  set in_port [$block findBTerm $in_name]
  if { $in_port eq "NULL" || [$block findBTerm $out_name] eq "NULL" } {
    return [list broken "no ports $in_name and $out_name"]
  }
  set flops {}
  set net [$in_port getNet]
  set seen {}
  while { 1 } {
    set next ""
    foreach load [loads_through_buffers $net] {
      if { [string match *dbBTerm* $load] } {
        if { [$load getName] eq $out_name } {
          return [list ok $flops]
        }
      } elseif { [[$load getMTerm] getName] eq "SI" } {
        set next [$load getInst]
      }
    }
    if { $next eq "" || [dict exists $seen [$next getName]] } {
      return [list broken "the chain from $in_name breaks after [llength $flops] scan flip-flops"]
    }
    dict set seen [$next getName] 1
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

proc physical_only { master } {
  expr { ![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
    || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] }
}

# one level: its layout, its chains, the reach limit, and the spares that a change in metal uses
proc measure_level { level block chains reach_limit used_names } {
  global cluster_members outputs run_order
  set core [$block getCoreArea]

  # region of the level's own logic: the core, less the blocks and the channel west of them
  set region_x1 [$core xMax]
  set tile_xs {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend tile_xs [[$inst getBBox] xMin]
      set tile_width [[$inst getMaster] getWidth]
    }
  }
  if { [llength $tile_xs] > 1 } {
    set tile_xs [lsort -integer -unique $tile_xs]
    set region_x1 [expr { 2 * [lindex $tile_xs 0] - [lindex $tile_xs 1] + $tile_width }]
  }

  # clusters by name
  set clusters {}
  foreach inst [$block getInsts] {
    if { [regexp {^spare_([0-9]+_[0-9]+)_(.+)$} [$inst getName] -> cluster role] } {
      dict set clusters $cluster $role $inst
    }
  }
  set expected $::env(SPARE_CLUSTERS)
  set text "spare clusters in the $level: [dict size $clusters], the specification gives $expected"
  if { [dict size $clusters] != $expected } {
    fail $text
  } else {
    pass $text
  }

  # cells by type
  set wrong {}
  set types {}
  dict for { cluster roles } $clusters {
    foreach { role master inputs } $cluster_members {
      if { ![dict exists $roles $role] } {
        lappend wrong "spare_${cluster}_$role missing"
      } elseif { [[[dict get $roles $role] getMaster] getName] ne $master } {
        lappend wrong "spare_${cluster}_$role is [[[dict get $roles $role] getMaster] getName]"
      } else {
        dict incr types $master
      }
    }
    if { [dict size $roles] != [llength $cluster_members] / 3 } {
      lappend wrong "cluster $cluster holds [dict size $roles] cells"
    }
  }
  set text "spare cells in the $level by type: [join [lmap {master count} $types { list $master $count }] {, }]"
  if { [llength $wrong] } {
    fail "$text; not as specified: [join [lrange $wrong 0 4] {, }]"
  } else {
    pass $text
  }

  # spares used by a change in metal
  # A used spare keeps its place, clock and scan link, but its inputs may leave the tie nets and its
  # output may drive loads.
  set masters {}
  foreach { role master inputs } $cluster_members {
    dict set masters $role $master
  }
  set used {}
  set unknown {}
  foreach name $used_names {
    if { [regexp {^spare_([0-9]+_[0-9]+)_(.+)$} $name -> cluster role] && [dict exists $clusters $cluster $role]
         && [dict exists $masters $role] && [[[dict get $clusters $cluster $role] getMaster] getName] eq [dict get $masters $role] } {
      dict set used [dict get $clusters $cluster $role] 1
    } else {
      lappend unknown $name
    }
  }
  set text "spare cells that a change in metal uses in the $level: [dict size $used]"
  if { [dict size $used] } {
    append text " ([join [lsort [lmap inst [dict keys $used] { $inst getName }]] {, }])"
  }
  if { [llength $unknown] } {
    fail "$text; listed but no spare cell of the $level: [join [lrange $unknown 0 4] {, }]"
  } else {
    pass $text
  }

  # every cluster one run along a row, in its order, with the row's orientation and held in place
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set moved {}
  dict for { cluster roles } $clusters {
    set row_counts {}
    foreach inst [dict values $roles] {
      dict incr row_counts [lindex [$inst getLocation] 1]
    }
    set run_y [lindex [lsort -integer -stride 2 -index 1 -decreasing $row_counts] 0]
    set west ""
    foreach role $run_order {
      if { ![dict exists $roles $role] } {
        continue
      }
      set inst [dict get $roles $role]
      lassign [$inst getLocation] x y
      set orient ""
      if { [dict exists $rows $y] } {
        foreach span [dict get $rows $y] {
          if { [lindex $span 0] <= $x && $x < [lindex $span 1] } {
            set orient [lindex $span 2]
          }
        }
      }
      if { $y != $run_y || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ni {FIRM LOCKED}
           || ($west ne "" && $x <= $west) } {
        lappend moved [$inst getName]
      }
      set west $x
    }
  }
  set text "spare cells in the $level off their cluster's run along one row: [llength $moved]"
  if { [llength $moved] } {
    fail "$text ([join [lrange $moved 0 4] {, }])"
  } else {
    pass $text
  }

  # inputs on the tie cells of their cluster, and the clock gates' enables tied low
  set open {}
  set ties {}
  set enables {}
  dict for { cluster roles } $clusters {
    foreach { role master inputs } $cluster_members {
      if { ![dict exists $roles $role] } {
        continue
      }
      set inst [dict get $roles $role]
      if { [dict exists $used $inst] } {
        continue
      }
      foreach pin $inputs {
        set driver [driver_of [[$inst findITerm $pin] getNet]]
        set tie_high [expr { [dict exists $roles tie_high] ? [dict get $roles tie_high] : "" }]
        set tie_low [expr { [dict exists $roles tie_low] ? [dict get $roles tie_low] : "" }]
        if { $driver eq "" || ($driver ne $tie_high && $driver ne $tie_low) } {
          lappend open [$inst getName]/$pin
        } elseif { $role eq "gate" && $driver ne $tie_low } {
          lappend enables [$inst getName]/$pin
        }
      }
    }
    foreach role {tie_high tie_low} pin {H L} {
      if { ![dict exists $roles $role] || [dict exists $used [dict get $roles $role]] } {
        continue
      }
      foreach load [loads_through_buffers [[[dict get $roles $role] findITerm $pin] getNet]] {
        if { [string match *dbBTerm* $load] || ![string match spare_${cluster}_* [[$load getInst] getName]] } {
          lappend ties [dict get $roles $role]
        }
      }
    }
  }
  set text "spare inputs not held by a tie cell of their cluster in the $level: [llength $open]"
  if { [llength $open] } {
    fail "$text ([join [lrange $open 0 4] {, }])"
  } else {
    pass $text
  }
  set text "spare clock gates in the $level whose functional enable is not tied low: [llength $enables]"
  if { [llength $enables] } {
    fail "$text ([join [lrange $enables 0 4] {, }])"
  } else {
    pass $text
  }
  set text "spare tie cells in the $level that reach beyond their cluster: [llength [lsort -unique $ties]]"
  if { [llength $ties] } {
    fail "$text ([join [lrange [lmap inst [lsort -unique $ties] { $inst getName }] 0 4] {, }])"
  } else {
    pass $text
  }

  # outputs open, but for the clock gates' flip-flops and the flip-flops' scan links
  set driven {}
  set gating {}
  dict for { cluster roles } $clusters {
    foreach { role pin } $outputs {
      if { [dict exists $roles $role] && ![dict exists $used [dict get $roles $role]] } {
        set net [[[dict get $roles $role] findITerm $pin] getNet]
        if { [llength [loads_through_buffers $net]] } {
          lappend driven [[dict get $roles $role] getName]/$pin
        }
      }
    }
    if { [dict exists $roles gate] } {
      set loads [lmap load [loads_through_buffers [[[dict get $roles gate] findITerm GCLK] getNet]] {
        expr { [string match *dbBTerm* $load] ? [$load getName] : "[[$load getInst] getName]/[[$load getMTerm] getName]" } }]
      if { [lsort $loads] ne [list spare_${cluster}_flop_0/CLK spare_${cluster}_flop_1/CLK] } {
        lappend gating "spare_${cluster}_gate drives [join $loads { }]"
      }
      lassign [source_through_buffers [[[dict get $roles gate] findITerm SE] getNet]] kind source
      if { $kind ne "port" || $source ne "scan_en" } {
        lappend gating "spare_${cluster}_gate has its test enable off scan_en"
      }
    }
    foreach role {flop_0 flop_1} {
      if { ![dict exists $roles $role] } {
        continue
      }
      set flop [dict get $roles $role]
      set loads [expr { [dict exists $used $flop] ? {} : [loads_through_buffers [[$flop findITerm QN] getNet]] }]
      foreach load $loads {
        if { ![string match *dbBTerm* $load] && [[$load getMTerm] getName] ne "SI" } {
          lappend driven [$flop getName]/QN
        }
      }
      lassign [source_through_buffers [[$flop findITerm SE] getNet]] kind source
      if { $kind ne "port" || $source ne "scan_en" } {
        lappend gating "[$flop getName] has SE off scan_en"
      }
    }
  }
  set text "spare outputs in the $level that drive more than their scan links and gated clocks: [llength $driven]"
  if { [llength $driven] } {
    fail "$text ([join [lrange $driven 0 4] {, }])"
  } else {
    pass $text
  }
  set text "spare clock gates in the $level off scan_en or not clocking their two flip-flops alone, and flip-flops off scan_en: [llength $gating]"
  if { [llength $gating] } {
    fail "$text ([join [lrange $gating 0 2] {; }])"
  } else {
    pass $text
  }

  # every spare flip-flop in exactly one chain
  set counted {}
  set broken {}
  foreach { in_name out_name } $chains {
    lassign [chain_flops $block $in_name $out_name] state result
    if { $state ne "ok" } {
      lappend broken $result
      continue
    }
    foreach flop $result {
      dict incr counted [$flop getName]
    }
  }
  set stray {}
  set spare_flops 0
  dict for { cluster roles } $clusters {
    foreach role {flop_0 flop_1} {
      if { [dict exists $roles $role] } {
        incr spare_flops
        set name [[dict get $roles $role] getName]
        set times [expr { [dict exists $counted $name] ? [dict get $counted $name] : 0 }]
        if { $times != 1 } {
          lappend stray "$name in $times chains"
        }
      }
    }
  }
  set text "spare flip-flops in the $level outside exactly one of its [expr { [llength $chains] / 2 }] chains: [llength $stray] of $spare_flops"
  if { [llength $broken] || [llength $stray] } {
    fail "$text ([join [lrange [concat $broken $stray] 0 4] {, }])"
  } else {
    pass $text
  }

  # reach: Manhattan distance from each placed cell's centre to the nearest cluster's centre
  set centres {}
  dict for { cluster roles } $clusters {
    set x0 {}
    foreach inst [dict values $roles] {
      set box [$inst getBBox]
      if { $x0 eq "" } {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      }
      set x0 [expr { min($x0, [$box xMin]) }]
      set y0 [expr { min($y0, [$box yMin]) }]
      set x1 [expr { max($x1, [$box xMax]) }]
      set y1 [expr { max($y1, [$box yMax]) }]
    }
    lappend centres [list [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }]]
  }
  set worst 0.0
  set worst_cell ""
  set cells 0
  set cell_area 0.0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [physical_only $master] } {
      continue
    }
    set box [$inst getBBox]
    set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
    if { [$box xMax] > $region_x1 } {
      continue
    }
    set cell_area [expr { $cell_area + $area }]
    if { [string match spare_* [$inst getName]] } {
      set spare_area [expr { $spare_area + $area }]
      continue
    }
    incr cells
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    set nearest ""
    foreach centre $centres {
      set distance [expr { abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) }]
      if { $nearest eq "" || $distance < $nearest } {
        set nearest $distance
      }
    }
    if { $nearest ne "" && $nearest > $worst } {
      set worst $nearest
      set worst_cell [$inst getName]
    }
  }
  if { ![llength $centres] || !$cells } {
    fail "reach of the $level's spare clusters: no cluster or no placed cell to measure"
  } else {
    set text [format "worst Manhattan distance from the %s's %d placed cells to a spare cluster: %.2f um (%s), the specification's limit %.1f um" \
      $level $cells [expr { $worst / [$block getDbUnitsPerMicron] }] $worst_cell $reach_limit]
    if { $worst / [$block getDbUnitsPerMicron] > $reach_limit } {
      fail $text
    } else {
      pass $text
    }
  }
  puts [format "spare cells' share of the %s's cell area: %.2f%% (%.2f of %.2f um2)" $level \
    [expr { $cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0 }] $spare_area $cell_area]

  # utilization as the floorplan rules check counts it, every instance but fill over the core
  if { $level eq "tile" } {
    set placed 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { [regexp {^(FILLER|DECAP)} [$master getName]] } {
        continue
      }
      set placed [expr { $placed + [um [$master getWidth]] * [um [$master getHeight]] }]
    }
    set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
    puts [format "tile utilization: %.1f%% with the spare cells, %.1f%% without" [expr { 100.0 * $placed / $core_area }] \
      [expr { 100.0 * ($placed - $spare_area) / $core_area }]]
  }
}

# the change's list of used spares, one name a line, strip spares only
set used_names {}
if { [info exists ::env(MEASURE_SPARES_USED)] && $::env(MEASURE_SPARES_USED) ne "" } {
  if { ![file readable $::env(MEASURE_SPARES_USED)] } {
    give_up "the list of used spares $::env(MEASURE_SPARES_USED) cannot be read"
  }
  set in [open $::env(MEASURE_SPARES_USED)]
  foreach line [split [read $in] \n] {
    set line [string trim $line]
    if { $line ne "" && ![string match #* $line] } {
      lappend used_names $line
    }
  }
  close $in
  puts "spare cells listed as used: [llength $used_names] in $::env(MEASURE_SPARES_USED)"
}

set tile_block [load_layout $::env(MEASURE_TILE_DEF)]
measure_level tile $tile_block {scan_in_e scan_out_e scan_in_w scan_out_w} $::env(SPARE_TILE_REACH_UM) {}

odb::dbChip_destroy [[ord::get_db] getChip]
set top_block [load_layout $::env(MEASURE_TOP_DEF)]
measure_level strip $top_block {scan_in[4] scan_out[4] scan_in[5] scan_out[5]} $::env(SPARE_STRIP_REACH_UM) \
  [lsort -unique $used_names]

finish "spare cells"
