set level $::env(CHECK_LEVEL)
set config $::env(CHECK_CONFIG)
set floorplan_def $::env(CHECK_FLOORPLAN)
set placed_def $::env(CHECK_PLACED)
set lefs $::env(CHECK_LEFS)
set failures 0

proc fail { text } {
  global failures
  puts "FAIL $text"
  incr failures
}

proc pass { text } {
  puts "pass $text"
}

proc um { dbu } {
  ord::dbu_to_microns $dbu
}

# flow settings
set settings {}
set in [open $config]
foreach line [split [read $in] \n] {
  if { [regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value] } {
    dict set settings $name [string trim $value]
  }
}
close $in

proc setting { name } {
  global settings
  if { ![dict exists $settings $name] } {
    fail "the flow sets no $name"
    return ""
  }
  dict get $settings $name
}

foreach lef $lefs {
  read_lef $lef
}

proc load { def } {
  set chip [[ord::get_db] getChip]
  if { $chip ne "NULL" } {
    odb::dbChip_destroy $chip
  }
  read_def $def
  ord::get_db_block
}

proc centre { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# first pin shape of a port: layer, centre x, centre y
proc port_pin { bterm } {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] {*}[centre $box]]
    }
  }
  return {}
}

proc edge_of { block x y } {
  set die [$block getDieArea]
  if { $x <= [$die xMin] + 200 } { return west }
  if { $x >= [$die xMax] - 200 } { return east }
  if { $y <= [$die yMin] + 200 } { return south }
  if { $y >= [$die yMax] - 200 } { return north }
  return inside
}

# the net that drives a net through buffers and inverters, its driving pin, and the number of
# inversions on the way; and the pins that a net feeds through them
proc repeater { inst } {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

proc driver_through_buffers { net } {
  set inversions 0
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" || ![repeater [$driver getInst]] } {
      return [list $net $driver $inversions]
    }
    if { [string match INV* [[[$driver getInst] getMaster] getName]] } {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if { $net eq "NULL" } {
      return [list NULL "" $inversions]
    }
  }
}

proc loads_through_buffers { net } {
  set loads {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [repeater $inst] } {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads $bterm
    }
  }
  return $loads
}

# the scan flip-flops of a chain from its input net to its output port: ok and the flip-flops, or
# broken and the reason
proc trace_chain { in_net out_name } {
  set flops {}
  set net $in_net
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
    if { $next eq "" } {
      return [list broken "it breaks after [llength $flops] scan flip-flops"]
    }
    if { [dict exists $seen [$next getName]] } {
      return [list broken "it loops at [$next getName]"]
    }
    dict set seen [$next getName] 1
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

proc check_chain { block in_name out_name } {
  set in_port [$block findBTerm $in_name]
  if { $in_port eq "NULL" || [$block findBTerm $out_name] eq "NULL" } {
    fail "chain $in_name to $out_name: no such ports"
    return {}
  }
  lassign [trace_chain [$in_port getNet] $out_name] state result
  if { $state ne "ok" || ![llength $result] } {
    fail "chain $in_name to $out_name: [expr { $state eq "ok" ? "it holds no scan flip-flop" : $result }]"
    return {}
  }
  pass "chain $in_name to $out_name holds [llength $result] scan flip-flops"
  return $result
}

# every flip-flop a scan flip-flop, in exactly one chain, with its enable on scan_en
proc check_scan_cover { block chained } {
  set count 0
  set plain 0
  set counted {}
  foreach flop $chained {
    dict incr counted [$flop getName]
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {^(DFF|DHL|DLL)} $master] } {
      incr plain
    }
    if { ![regexp {^SDF} $master] } {
      continue
    }
    incr count
    if { ![dict exists $counted [$inst getName]] || [dict get $counted [$inst getName]] != 1 } {
      fail "scan flip-flop [$inst getName] is in [expr { [dict exists $counted [$inst getName]] ? [dict get $counted [$inst getName]] : 0 }] chains"
      return
    }
    lassign [driver_through_buffers [[$inst findITerm SE] getNet]] net driver inversions
    if { $net eq "NULL" || $driver ne "" || $inversions % 2 || [llength [$net getBTerms]] != 1 || [[lindex [$net getBTerms] 0] getName] ne "scan_en" } {
      fail "scan flip-flop [$inst getName] does not take its enable from scan_en"
      return
    }
  }
  if { $plain } {
    fail "$plain flip-flops or latches are not scan flip-flops"
  } else {
    pass "all $count scan flip-flops lie in one chain each, enabled by scan_en"
  }
}

# routing layers
proc check_layers { block top_layer } {
  global settings
  if { [setting MAX_ROUTING_LAYER] ne $top_layer } {
    fail "the flow routes up to [setting MAX_ROUTING_LAYER], not $top_layer"
  } else {
    pass "the flow routes up to $top_layer"
  }
  set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  foreach bterm [$block getBTerms] {
    lassign [port_pin $bterm] layer
    if { [$bterm getSigType] in { POWER GROUND } } {
      continue
    }
    if { $layer ne "" && [[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level } {
      fail "port [$bterm getName] has its pin on $layer, above $top_layer"
    }
  }
}

if { $level eq "mxu_tile" } {
  # outline and utilization, at the floorplan
  set block [load $floorplan_def]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  lassign [setting DIE_AREA] x0 y0 x1 y1
  if { [um [$die xMax]] != $x1 || [um [$die yMax]] != $y1 || [um [$core dx]] != $x1 || [um [$core dy]] != $y1 } {
    fail "the tile's die or core is not the outline $x1 x $y1 um"
  } else {
    pass "die and core are $x1 x $y1 um"
  }
  set area 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr { $area + double([$box getDX]) * [$box getDY] }]
  }
  set utilization [expr { 100.0 * $area / (double([$core dx]) * [$core dy]) }]
  if { abs($utilization - 56.0) > 2.0 } {
    fail [format "utilization at the floorplan is %.1f%%, not 56%% (within 2 points)" $utilization]
  } else {
    pass [format "utilization at the floorplan is %.1f%%" $utilization]
  }

  # pin sides, layers and partners
  set block [load $placed_def]
  set sides {
    west {ab_in ab_ctl_in mx_rst_n dn_out dn_out_tag scan_in_e scan_out_w}
    east {ab_out ab_ctl_out rst_n_east dn_in dn_in_tag scan_out_e scan_in_w}
    north {col_in col_in_tag}
    south {col_out col_out_tag mx_clk scan_en}
  }
  set layers {west {M4 M6} east {M4 M6} north {M5} south {M5}}
  set pins {}
  set wrong 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in { POWER GROUND } } {
      continue
    }
    regsub {\[[0-9]+\]$} $name {} base
    set side ""
    dict for { edge bases } $sides {
      if { $base in $bases } {
        set side $edge
      }
    }
    set pin [port_pin $bterm]
    if { $side eq "" || ![llength $pin] } {
      fail "port $name has no side in the table or no pin"
      incr wrong
      continue
    }
    lassign $pin layer x y
    dict set pins $name $pin
    if { [edge_of $block $x $y] ne $side || $layer ni [dict get $layers $side] } {
      fail "port $name lies on the [edge_of $block $x $y] edge on $layer, not on the $side edge on [join [dict get $layers $side] { or }]"
      incr wrong
    }
  }
  if { !$wrong } {
    pass "every port lies on its side of the table, on its layers"
  }
  set partners {ab_in ab_out ab_ctl_in ab_ctl_out mx_rst_n rst_n_east dn_out dn_in dn_out_tag dn_in_tag
    scan_in_e scan_out_e scan_out_w scan_in_w col_in col_out col_in_tag col_out_tag}
  set unmatched 0
  foreach { one other } $partners {
    dict for { name pin } $pins {
      if { ![regexp "^${one}(\\\[\[0-9\]+\\\])?\$" $name -> index] } {
        continue
      }
      set partner $other$index
      if { ![dict exists $pins $partner] } {
        fail "port $name has no partner $partner"
        incr unmatched
        continue
      }
      lassign $pin layer x y
      lassign [dict get $pins $partner] partner_layer partner_x partner_y
      set across [expr { $one in {col_in col_in_tag} ? abs($x - $partner_x) : abs($y - $partner_y) }]
      if { $layer ne $partner_layer || $across != 0 } {
        fail "ports $name and $partner do not face each other on one track"
        incr unmatched
      }
    }
  }
  if { !$unmatched } {
    pass "facing ports share a layer and a track"
  }
  set middle [expr { [[$block getDieArea] xMax] / 2 }]
  foreach name {mx_clk scan_en} {
    if { [dict exists $pins $name] && abs([lindex [dict get $pins $name] 1] - $middle) > [ord::microns_to_dbu 3.0] } {
      fail "port $name is not at the middle of the south edge"
    }
  }

  check_layers $block M6

  # placement inside the core
  set outside 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      incr outside
    }
  }
  if { $outside } {
    fail "$outside cells lie outside the core"
  } else {
    pass "every cell lies inside the core"
  }

  # scan chains
  set chained [concat [check_chain $block scan_in_e scan_out_e] [check_chain $block scan_in_w scan_out_w]]
  check_scan_cover $block $chained
} elseif { $level eq "mxu" } {
  set block [load $placed_def]
  set die [$block getDieArea]
  lassign [setting DIE_AREA] x0 y0 x1 y1
  if { [um [$die xMax]] != $x1 || [um [$die yMax]] != $y1 } {
    fail "the die is not $x1 x $y1 um"
  } else {
    pass "the die is $x1 x $y1 um"
  }

  # tiles: names, grid, orientation, channels
  lassign [setting TILE_ORIGIN] origin_x origin_y
  lassign [setting TILE_PITCH] pitch_x pitch_y
  set grid_x [ord::microns_to_dbu 1.728]
  set grid_y [ord::microns_to_dbu 8.64]
  set tiles {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      if { ![regexp {^u_tile_([0-9]+)_([0-9]+)$} [$inst getName] -> row column] } {
        fail "block [$inst getName] is no tile of the array"
        continue
      }
      dict set tiles $row $column $inst
    }
  }
  set rows [dict size $tiles]
  set tile_count 0
  set misplaced 0
  dict for { row columns } $tiles {
    dict for { column inst } $columns {
      incr tile_count
      lassign [$inst getLocation] x y
      set want_x [ord::microns_to_dbu [expr { $origin_x + $column * $pitch_x }]]
      set want_y [ord::microns_to_dbu [expr { $origin_y + ($rows - 1 - $row) * $pitch_y }]]
      if { $x != $want_x || $y != $want_y || [$inst getOrient] ne "R0" || $x % $grid_x || $y % $grid_y } {
        fail "tile [$inst getName] is at [um $x] [um $y] um [$inst getOrient], not at [um $want_x] [um $want_y] um R0 on the grid"
        incr misplaced
      }
    }
  }
  set tile_master [[dict get $tiles 0 0] getMaster]
  set channel_x [expr { $pitch_x - [um [$tile_master getWidth]] }]
  set channel_y [expr { $pitch_y - [um [$tile_master getHeight]] }]
  if { $tile_count != 16 || $rows != 4 } {
    fail "the array holds $tile_count tiles in $rows rows, not 16 in 4"
  } elseif { !$misplaced } {
    pass "16 tiles in 4 rows, R0, on the grid of 1.728 um and 8.64 um"
  }
  if { $channel_x <= 0 || $channel_x > 10.0 || $channel_y <= 0 || $channel_y > 10.0 || [ord::microns_to_dbu $pitch_x] % $grid_x || [ord::microns_to_dbu $pitch_y] % $grid_y } {
    fail "channels of $channel_x and $channel_y um, or a pitch off the grid"
  } else {
    pass [format "channels of %.3f um and %.3f um" $channel_x $channel_y]
  }

  # keep-outs: no row or cell in the vertical channels or over the tiles
  set keepouts {}
  dict for { row columns } $tiles {
    set west [[dict get $columns 0] getBBox]
    set east [[dict get $columns [expr { [dict size $columns] - 1 }]] getBBox]
    lappend keepouts [list [expr { [$west xMin] - [ord::microns_to_dbu $channel_x] }] [$west yMin] [$east xMax] [$west yMax]]
  }
  set intruders 0
  foreach object [concat [$block getRows] [$block getInsts]] {
    if { [string match *dbInst* $object] && [[$object getMaster] isBlock] } {
      continue
    }
    set box [$object getBBox]
    foreach keepout $keepouts {
      lassign $keepout xlo ylo xhi yhi
      if { [$box xMin] < $xhi && [$box xMax] > $xlo && [$box yMin] < $yhi && [$box yMax] > $ylo } {
        incr intruders
        if { $intruders <= 5 } {
          fail "[$object getName] lies in a vertical channel or over a tile"
        }
      }
    }
  }
  if { !$intruders } {
    pass "no row or cell in the vertical channels or over the tiles"
  }

  # ports: west edge, A pairs by row, the rest about the middle
  set bands {}
  dict for { row columns } $tiles {
    set box [[dict get $columns 0] getBBox]
    dict set bands $row [list [$box yMin] [$box yMax]]
  }
  set middle [expr { [$die yMax] / 2 }]
  set reach [ord::microns_to_dbu 60.0]
  set wrong 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in { POWER GROUND } } {
      continue
    }
    set name [$bterm getName]
    lassign [port_pin $bterm] layer x y
    if { $layer eq "" || [edge_of $block $x $y] ne "west" || $layer ni {M4 M6} } {
      fail "port $name is not on the west edge on M4 or M6"
      incr wrong
      continue
    }
    if { [regexp {^op_data\[([0-9]+)\]$} $name -> bit] && $bit < 128 } {
      lassign [dict get $bands [expr { $bit / 32 }]] ylo yhi
      if { $y < $ylo || $y > $yhi } {
        fail "port $name is not at the height of tile row [expr { $bit / 32 }]"
        incr wrong
      }
    } elseif { [regexp {^(op_|dr_|st_|mx_)} $name] && abs($y - $middle) > $reach } {
      fail "port $name is not near the middle of the west edge"
      incr wrong
    }
  }
  if { !$wrong } {
    pass "every port on the west edge, A pairs at their rows, the rest about the middle"
  }

  check_layers $block M7

  # held M7 tracks: none in the track grid, no supply shape on them
  set m7 [[ord::get_db_tech] findLayer M7]
  set held {}
  for { set x 16 } { $x < [$die xMax] } { incr x 192 } {
    lappend held $x
  }
  set grid [$block findTrackGrid $m7]
  set on_held 0
  foreach x [$grid getGridX] {
    if { ($x - 16) % 192 == 0 } {
      incr on_held
    }
  }
  if { $on_held } {
    fail "$on_held held M7 tracks are in the track grid"
  } else {
    pass "every third M7 track is out of the track grid"
  }
  set blocked 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [$box getTechLayer] ne $m7 } {
          continue
        }
        foreach x $held {
          if { [$box xMin] < $x + 16 + 32 && [$box xMax] > $x - 16 - 32 } {
            incr blocked
          }
        }
      }
    }
  }
  if { $blocked } {
    fail "$blocked M7 supply shapes lie on a held track or closer to one than the spacing"
  } else {
    pass "no supply shape on or beside a held M7 track"
  }

  # scan: the strip's chains, and each tile row's chain through its tiles
  set chained [concat [check_chain $block {scan_in[4]} {scan_out[4]}] [check_chain $block {scan_in[5]} {scan_out[5]}]]
  check_scan_cover $block $chained
  set broken 0
  for { set row 0 } { $row < $rows } { incr row } {
    set links [list "scan_in\[$row\]" "u_tile_${row}_0/scan_in_e"]
    for { set column 0 } { $column < 3 } { incr column } {
      lappend links "u_tile_${row}_${column}/scan_out_e" "u_tile_${row}_[expr { $column + 1 }]/scan_in_e"
      lappend links "u_tile_${row}_[expr { $column + 1 }]/scan_out_w" "u_tile_${row}_${column}/scan_in_w"
    }
    lappend links "u_tile_${row}_3/scan_out_e" "u_tile_${row}_3/scan_in_w" "u_tile_${row}_0/scan_out_w" "scan_out\[$row\]"
    foreach { from to } $links {
      if { [string match */* $from] } {
        lassign [split $from /] inst_name pin_name
        set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
      } else {
        set net [[$block findBTerm $from] getNet]
      }
      set found 0
      foreach load [loads_through_buffers $net] {
        if { [string match *dbBTerm* $load] } {
          set found [expr { $found || [$load getName] eq $to }]
        } else {
          set found [expr { $found || "[[$load getInst] getName]/[[$load getMTerm] getName]" eq $to }]
        }
      }
      if { !$found } {
        fail "scan link $from to $to is missing"
        incr broken
      }
    }
  }
  if { !$broken } {
    pass "each tile row's chain runs east through its e chains and back through its w chains"
  }
} else {
  fail "unknown level $level"
}

if { $failures } {
  puts "check_floorplan $level: $failures rules failed"
  exit 1
}
puts "check_floorplan $level: every rule holds"
