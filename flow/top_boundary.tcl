# strip ends of the nets to tile column 0
# Each net between the strip and a west pin of tile column 0 gets its strip cell against the
# strip's east edge, on the row that holds the pin's track, so the router draws one straight wire
# across the channel. A tile input is driven by an S2 register through the inverter on its QN, and
# both are placed, the inverter outermost. A scan link ends in its port buffer. A drain chain bit
# has no register of its own in the strip, since it is written straight into eight buffer segments
# (sixteen on the south chain) and its tag into decode gates, so it gets a receiving buffer. The
# cells are fixed before repair and detailed placement, and the nets are kept from repair, which
# had buffered them into the channels' rows.
namespace eval boundary {
  variable rows {}
  variable taken {}
  variable cells {}
  variable nets {}
}

proc boundary::is_register { inst } {
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

# the one input and one output of a buffer or inverter, or nothing
proc boundary::single_stage { inst } {
  if { [boundary::is_register $inst] } {
    return {}
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in { POWER GROUND } } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      lappend outputs $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  if { [llength $inputs] != 1 || [llength $outputs] != 1 } {
    return {}
  }
  list [lindex $inputs 0] [lindex $outputs 0]
}

proc boundary::is_buffer { inst } {
  expr { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [llength [boundary::single_stage $inst]] }
}

# A buffer that placement put on a link is taken out, its loads moved onto its input's net. A port
# buffer stays.
proc boundary::unbuffer { inst } {
  lassign [boundary::single_stage $inst] input_pin output_pin
  set input [$input_pin getNet]
  set output [$output_pin getNet]
  if { [llength [$input getBTerms]] || [llength [$output getBTerms]] } {
    return 0
  }
  foreach iterm [$output getITerms] {
    if { $iterm ne $output_pin } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return 1
}

proc boundary::driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# the strip's rows beside tile column 0, and the fixed cells already on them
proc boundary::find_rows { block west_edge } {
  variable rows
  variable taken
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMax] <= $west_edge } {
      dict set rows [$box yMin] $row
      dict set taken [$box yMin] {}
    }
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isFixed] } {
      continue
    }
    set box [$inst getBBox]
    if { [dict exists $taken [$box yMin]] } {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

# the row that holds y
proc boundary::row_at { y } {
  variable rows
  dict for { bottom row } $rows {
    if { $y >= $bottom && $y < [[$row getBBox] yMax] } {
      return $row
    }
  }
  return ""
}

# Places the cells abutted in a row, the last one easternmost, as far east as the row's fixed
# cells allow, and fixes them. Returns the distance of the group's east end from the row's end.
proc boundary::place_group { row group } {
  variable taken
  variable cells
  set box [$row getBBox]
  set bottom [$box yMin]
  set width 0
  foreach inst $group {
    incr width [[$inst getMaster] getWidth]
  }
  set right [$box xMax]
  set moved 1
  while { $moved } {
    set moved 0
    foreach span [dict get $taken $bottom] {
      lassign $span left_end right_end
      if { $right - $width < $right_end && $left_end < $right } {
        set right $left_end
        set moved 1
      }
    }
  }
  if { $right - $width < [$box xMin] } {
    error "boundary: no room in row [$row getName] for [lmap inst $group { $inst getName }]"
  }
  dict lappend taken $bottom [list [expr { $right - $width }] $right]
  set x $right
  foreach inst [lreverse $group] {
    set x [expr { $x - [[$inst getMaster] getWidth] }]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $bottom
    $inst setPlacementStatus FIRM
    lappend cells $inst
  }
  expr { [$box xMax] - $right }
}

# a buffer on a tile output that reaches several cells: the pin keeps the net, the cells move to
# the buffer's output
proc boundary::receiver { block iterm master } {
  set net [$iterm getNet]
  set name receiver_[regsub -all {[^A-Za-z0-9]+} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType SIGNAL
  foreach load [$net getITerms] {
    if { $load ne $iterm } {
      $load disconnect
      $load connect $output
    }
  }
  lassign [boundary::single_stage $buffer] input_pin output_pin
  $input_pin connect $net
  $output_pin connect $output
  return $buffer
}

set block [ord::get_db_block]
set receiver_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

# tiles, column 0 and the strip's edge
set tiles {}
set column {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend tiles $inst
    if { [regexp {^u_tile_[0-9]+_0$} [$inst getName]] } {
      lappend column $inst
    }
  }
}
if { [llength $column] == 0 } {
  error "boundary: no tile in column 0"
}
set west_edge [tcl::mathfunc::min {*}[lmap tile $column { [$tile getBBox] xMin }]]
boundary::find_rows $block $west_edge

# the signal pins on each tile's west edge, by height
set links {}
foreach tile $column {
  set tile_west [[$tile getBBox] xMin]
  foreach iterm [$tile getITerms] {
    if { [$iterm getSigType] in { POWER GROUND } || [$iterm getNet] eq "NULL" } {
      continue
    }
    set box [$iterm getBBox]
    if { [$box xMin] == $tile_west } {
      lappend links [list [expr { ([$box yMin] + [$box yMax]) / 2 }] $iterm]
    }
  }
}
set links [lsort -integer -index 0 $links]

# the strip cells of each link, in order from the west
# Timing-driven global placement keeps the buffers of its own repair, and it had buffered most
# links because their strip ends lay far from the pins. Those buffers are taken out on the way
# from the pin to the register or port behind it, and on the way from a tile output to its first
# cell.
set claimed {}
set groups {}
set removed 0
set receivers 0
foreach link $links {
  lassign $link y iterm
  set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set group {}
  if { [$iterm isInputSignal] } {
    set sink $iterm
    while 1 {
      set cell [boundary::driver [$sink getNet]]
      if { $cell eq "" } {
        break
      }
      if { [boundary::is_buffer $cell] && [boundary::unbuffer $cell] } {
        incr removed
        continue
      }
      set group [linsert $group 0 $cell]
      set stage [boundary::single_stage $cell]
      if { ![llength $stage] || [llength [[[lindex $stage 0] getNet] getBTerms]] } {
        break
      }
      set sink [lindex $stage 0]
    }
    if { ![llength $group] } {
      error "boundary: nothing in the strip drives $label"
    }
  } else {
    while 1 {
      set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
      set load [expr { [llength $loads] == 1 ? [[lindex $loads 0] getInst] : "" }]
      if { $load eq "" || ![boundary::is_buffer $load] || ![boundary::unbuffer $load] } {
        break
      }
      incr removed
    }
    if { $load ne "" && [llength [[$iterm getNet] getBTerms]] == 0 && ![dict exists $claimed [$load getName]] \
      && ([boundary::is_register $load] || [llength [boundary::single_stage $load]]) } {
      set group [list $load]
    } else {
      set group [list [boundary::receiver $block $iterm $receiver_master]]
      incr receivers
    }
  }
  foreach inst $group {
    if { [dict exists $claimed [$inst getName]] } {
      error "boundary: [$inst getName] serves both [dict get $claimed [$inst getName]] and $label"
    }
    dict set claimed [$inst getName] $label
  }
  lappend groups [list $y $label $group]
  lappend boundary::nets [[$iterm getNet] getName]
}

# places on the edge
set deepest 0
foreach entry $groups {
  lassign $entry y label group
  set row [boundary::row_at $y]
  if { $row eq "" } {
    error "boundary: no strip row at the height of $label"
  }
  set deepest [expr { max($deepest, [boundary::place_group $row $group]) }]
}
global_connect

# the channel west of tile column 0 open only on the pins' layers
# Where the channel was open on every layer, the router crossed it on M2 or on the next M4 track
# and climbed to the pin's layer beside the tile, and strip nets came out to run on M7 there; both
# pushed links off their tracks. Every routing layer but M4 and M6 is closed in the channel, so
# each link reaches its pin's layer inside the strip and crosses on the pin's own track. The
# closures keep off the M5 supply straps, and on M7 they cover the open tracks alone, so that the
# held ones stay free of every shape. The M7 track whose wire would reach past the strip's edge is
# closed too: a jog on it crossed into the channel by 6 nm.
proc boundary::close_span { block layer left right bottom top } {
  if { $right > $left } {
    odb::dbObstruction_create $block $layer $left $bottom $right $top
    return 1
  }
  return 0
}

set tech [ord::get_db_tech]
set strip_edge [[[boundary::row_at [lindex $links 0 0]] getBBox] xMax]
set blockages 0
foreach tile $column {
  set box [$tile getBBox]
  foreach layer_name {M1 M2 M3 M5} {
    set layer [$tech findLayer $layer_name]
    set straps {}
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if { ![$wire isVia] && [$wire getTechLayer] eq $layer && [$wire xMin] < [$box xMin] && [$wire xMax] > $strip_edge \
            && [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin] } {
            lappend straps [list [$wire xMin] [$wire xMax]]
          }
        }
      }
    }
    set left $strip_edge
    foreach strap [lsort -integer -index 0 $straps] {
      incr blockages [boundary::close_span $block $layer $left [lindex $strap 0] [$box yMin] [$box yMax]]
      set left [expr { max($left, [lindex $strap 1]) }]
    }
    incr blockages [boundary::close_span $block $layer $left [$box xMin] [$box yMin] [$box yMax]]
  }

  set m7 [$tech findLayer M7]
  set half [expr { [$m7 getWidth] / 2 }]
  set runs {}
  foreach x [lsort -integer [[$block findTrackGrid $m7] getGridX]] {
    if { $x + $half <= $strip_edge || $x > [$box xMin] } {
      continue
    }
    if { [llength $runs] && $x - [lindex $runs end end] == [$m7 getPitch] } {
      lset runs end end $x
    } else {
      lappend runs [list $x $x]
    }
  }
  foreach run $runs {
    incr blockages [boundary::close_span $block $m7 [expr { [lindex $run 0] - $half }] [expr { [lindex $run 1] + $half }] \
      [$box yMin] [$box yMax]]
  }
}

# the scan turns at the east margin
# Each joins an output of a tile in the east column to an input of the same tile. Placement had
# buffered them too.
set turns 0
foreach inst $tiles {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] eq "NULL" || ![$iterm isOutputSignal] } {
      continue
    }
    set buffers {}
    set net [$iterm getNet]
    while { [llength [$net getITerms]] == 2 && ![llength [$net getBTerms]] } {
      set load ""
      foreach other [$net getITerms] {
        if { [$other isInputSignal] } {
          set load $other
        }
      }
      if { $load eq "" } {
        break
      }
      if { [$load getInst] eq $inst } {
        foreach buffer $buffers {
          incr removed [boundary::unbuffer $buffer]
        }
        lappend boundary::nets [[$iterm getNet] getName]
        incr turns
        break
      }
      if { ![boundary::is_buffer [$load getInst]] } {
        break
      }
      lappend buffers [$load getInst]
      set net [[lindex [boundary::single_stage [$load getInst]] 1] getNet]
    }
  }
}

# The registers stay free of dont_touch, which would stop the tree builder at their clock pins.
set kept $boundary::nets
foreach inst $boundary::cells {
  if { ![boundary::is_register $inst] } {
    lappend kept [$inst getName]
  }
}
set_dont_touch $kept
puts [format "boundary: %d nets to tile column 0 and %d scan turns, %d buffers of the placement removed, %d cells fixed at the strip edge (%d receiving buffers), deepest group %.3f um from the edge; %d routing blockages in the channel" \
  [llength $links] $turns $removed [llength $boundary::cells] $receivers [ord::dbu_to_microns $deepest] $blockages]
