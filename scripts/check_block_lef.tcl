set failures 0

proc fail { text } {
  global failures
  puts "FAIL $text"
  incr failures
}

proc pass { text } {
  puts "PASS $text"
}

proc give_up { text } {
  fail $text
  puts "check_block_lef: the check could not run"
  exit 1
}

proc um { dbu } {
  ord::dbu_to_microns $dbu
}

proc box_list { box } {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc inside { box outer } {
  lassign $box x1 y1 x2 y2
  lassign $outer ox1 oy1 ox2 oy2
  expr { $x1 >= $ox1 && $y1 >= $oy1 && $x2 <= $ox2 && $y2 <= $oy2 }
}

proc overlap { one other } {
  lassign $one x1 y1 x2 y2
  lassign $other ox1 oy1 ox2 oy2
  expr { $x1 < $ox2 && $x2 > $ox1 && $y1 < $oy2 && $y2 > $oy1 }
}

# routed top, then the abstract
foreach name {CHECK_LEFS CHECK_DEF CHECK_BLOCK_LEF CHECK_FEED_POINTS} {
  if { ![info exists ::env($name)] } {
    give_up "$name is not set"
  }
}
foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_DEF) $::env(CHECK_BLOCK_LEF) $::env(CHECK_FEED_POINTS)] {
  if { ![file readable $file] } {
    give_up "$file is missing"
  }
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
if { [catch { read_def $::env(CHECK_DEF) } message] || [ord::get_db_block] eq "NULL" } {
  give_up "the routed top $::env(CHECK_DEF) does not read: $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [box_list [$block getDieArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
set libraries_before [llength [[ord::get_db] getLibs]]
if { [catch { read_lef $::env(CHECK_BLOCK_LEF) } message] || [llength [[ord::get_db] getLibs]] == $libraries_before } {
  give_up "the abstract $::env(CHECK_BLOCK_LEF) does not read: $message"
}
set master [[lindex [[ord::get_db] getLibs] end] findMaster [$block getName]]
if { $master eq "NULL" } {
  give_up "the abstract holds no macro [$block getName]"
}

# outline
lassign [$master getOrigin] origin_x origin_y
if { [$master getType] ne "BLOCK" || $origin_x != 0 || $origin_y != 0 || $die_x1 != 0 || $die_y1 != 0
     || [$master getWidth] != $die_x2 || [$master getHeight] != $die_y2 } {
  fail "the abstract is a [$master getType] of [um [$master getWidth]] x [um [$master getHeight]] um, not a block with\
    the die's outline of [um $die_x2] x [um $die_y2] um"
} else {
  pass "the abstract is a block with the die's outline, [um $die_x2] x [um $die_y2] um"
}
set outline [list 0 0 [$master getWidth] [$master getHeight]]

# shapes of the abstract: {layer box} for each obstruction, and by pin
set obstructions {}
foreach box [$master getObstructions] {
  lappend obstructions [list [[$box getTechLayer] getName] [box_list $box] [$box getDesignRuleWidth]]
}
set pin_shapes {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box getTechLayer] ne "NULL" } {
        lappend shapes [list [[$box getTechLayer] getName] [box_list $box]]
      }
    }
  }
  dict set pin_shapes [$mterm getName] $shapes
}

# nothing past the outline
set outside 0
foreach shape [concat $obstructions {*}[dict values $pin_shapes]] {
  lassign $shape layer box
  if { ![inside $box $outline] } {
    incr outside
    if { $outside <= 5 } {
      fail "shape on $layer at [lmap value $box { um $value }] um reaches past the outline"
    }
  }
}
if { $outside } {
  fail "$outside shapes of the abstract reach past the outline"
} else {
  pass "every obstruction and pin lies inside the outline"
}

# signal pins: the routed top's ports, on the west edge, on the layer and at the place of the port
set wrong 0
set signals 0
set layers {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  incr signals
  set name [$bterm getName]
  set port {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend port [list [[$box getTechLayer] getName] [box_list $box]]
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  if { ![dict exists $pin_shapes $name] || ![llength [dict get $pin_shapes $name]] } {
    fail "port $name has no pin in the abstract"
    incr wrong
    continue
  }
  set shapes [dict get $pin_shapes $name]
  set west 1
  foreach shape $shapes {
    if { [lindex $shape 1 0] != $die_x1 } {
      set west 0
    }
  }
  if { !$west || [lsort $shapes] ne [lsort $port] } {
    incr wrong
    if { $wrong <= 5 } {
      fail "pin $name is [lmap shape $shapes { list [lindex $shape 0] {*}[lmap value [lindex $shape 1] { um $value }] }],\
        not the routed top's port on the west edge, [lmap shape $port { list [lindex $shape 0] {*}[lmap value [lindex $shape 1] { um $value }] }]"
    }
  }
}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] ni { POWER GROUND } && [$block findBTerm [$mterm getName]] eq "NULL" } {
    fail "pin [$mterm getName] of the abstract is no port of the routed top"
    incr wrong
  }
}
if { $wrong } {
  fail "$wrong of $signals signal pins are missing, off the west edge, or not as the routed top places them"
} else {
  pass "all $signals signal pins lie on the west edge, on [join [lsort [dict keys $layers]] { and }] as the routed top places them"
}

# routing layers below M7: obstructed over the whole outline
set m7 [$tech findLayer M7]
set open_layers {}
foreach layer [$tech getLayers] {
  if { [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= [$m7 getRoutingLevel] } {
    continue
  }
  set covered 0
  foreach shape $obstructions {
    if { [lindex $shape 0] eq [$layer getName] && [inside $outline [lindex $shape 1]] } {
      set covered 1
    }
  }
  if { !$covered } {
    lappend open_layers [$layer getName]
  }
}
if { [llength $open_layers] } {
  fail "[join $open_layers {, }] not obstructed over the whole outline"
} else {
  pass "M1 to [[$tech findRoutingLayer [expr { [$m7 getRoutingLevel] - 1 }]] getName] obstructed over the whole outline"
}

# held M7 tracks: k = 0, 3, 6 .. at 0.016 + 0.064 k um from the west edge
# A shape blocks a held track when it reaches into the width of a wire there or into the spacing
# that the wider of the two calls for, over their common length.
set held_offset [ord::microns_to_dbu 0.016]
set held_step [ord::microns_to_dbu 0.192]
set held_last [expr { ($die_x2 - $held_offset) / $held_step }]
set wire_width [$m7 getWidth]
set m7_shapes {}
foreach shape $obstructions {
  lassign $shape layer box rule_width
  if { $layer eq "M7" } {
    lappend m7_shapes [list $box $rule_width]
  }
}
dict for { name shapes } $pin_shapes {
  foreach shape $shapes {
    if { [lindex $shape 0] eq "M7" } {
      lappend m7_shapes [list [lindex $shape 1] -1]
    }
  }
}
set blocking 0
foreach shape $m7_shapes {
  lassign $shape box rule_width
  lassign $box x1 y1 x2 y2
  set width [expr { $rule_width >= 0 ? $rule_width : min($x2 - $x1, $y2 - $y1) }]
  set spacing [$m7 findV55Spacing [expr { max($width, $wire_width) }] [expr { $y2 - $y1 }]]
  set reach [expr { $wire_width / 2 + $spacing }]
  set first [expr { max(0, ($x1 - $reach - $held_offset) / $held_step) }]
  set last [expr { min($held_last, ($x2 + $reach - $held_offset) / $held_step + 1) }]
  for { set k $first } { $k <= $last } { incr k } {
    set x [expr { $held_offset + $k * $held_step }]
    if { $x > $x1 - $reach && $x < $x2 + $reach } {
      incr blocking
      if { $blocking <= 5 } {
        fail "M7 shape at x [um $x1] to [um $x2] um, [um $width] um wide, keeps less than its spacing of [um $spacing] um\
          from a wire on the held track at [um $x] um"
      }
      break
    }
  }
}
if { $blocking } {
  fail "$blocking M7 shapes of the abstract block held tracks"
} else {
  pass "no M7 shape on or beside any of the [expr { $held_last + 1 }] held tracks"
}

# the block's own M7 tracks: under obstructions over the whole height
set spans {}
foreach shape $m7_shapes {
  lassign [lindex $shape 0] x1 y1 x2 y2
  if { $y1 <= $die_y1 && $y2 >= $die_y2 } {
    lappend spans [list $x1 $x2]
  }
}
set merged {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span x1 x2
  if { [llength $merged] && $x1 <= [lindex $merged end 1] } {
    lset merged end 1 [expr { max([lindex $merged end 1], $x2) }]
  } else {
    lappend merged $span
  }
}
set grid [$block findTrackGrid $m7]
set uncovered 0
set tracks [lsort -integer [$grid getGridX]]
set index 0
foreach x $tracks {
  while { $index < [llength $merged] && [lindex $merged $index 1] < $x + $wire_width / 2 } {
    incr index
  }
  if { $index >= [llength $merged] || [lindex $merged $index 0] > $x - $wire_width / 2 } {
    incr uncovered
  }
}
if { ![llength $tracks] } {
  fail "the routed top has no M7 track grid"
} elseif { $uncovered } {
  fail "$uncovered of the routed top's [llength $tracks] M7 tracks are not obstructed over the whole height"
} else {
  pass "all [llength $tracks] M7 tracks of the routed top are obstructed over the whole height"
}

# supply pins on M8 and M9: over every strap of the routed top, and over every feed point
set points {}
set in [open $::env(CHECK_FEED_POINTS)]
foreach line [split [read $in] \n] {
  if { [regexp {^\s*sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> net list] } {
    foreach { entry layer x y } [regexp -all -inline {"(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)} $list] {
      dict lappend points $net [list $layer [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
    }
  }
}
close $in
foreach net_name {VDD VSS} use {POWER GROUND} {
  set mterm [$master findMTerm $net_name]
  set net [$block findNet $net_name]
  if { $mterm eq "NULL" || [$mterm getSigType] ne $use || $net eq "NULL" } {
    fail "no $use pin $net_name in the abstract, or no net $net_name in the routed top"
    continue
  }
  set shapes [dict get $pin_shapes $net_name]
  set pin_layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
  if { "M8" ni $pin_layers || "M9" ni $pin_layers } {
    fail "pin $net_name lies on [join $pin_layers {, }], not on M8 and M9"
    continue
  }
  set straps 0
  set bare 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ni {M8 M9} } {
        continue
      }
      incr straps
      lassign [box_list $box] x1 y1 x2 y2
      set strap [list [expr { max($x1, $die_x1) }] [expr { max($y1, $die_y1) }] [expr { min($x2, $die_x2) }] [expr { min($y2, $die_y2) }]]
      set found 0
      foreach shape $shapes {
        if { [lindex $shape 0] eq [[$box getTechLayer] getName] && [inside $strap [lindex $shape 1]] } {
          set found 1
          break
        }
      }
      if { !$found } {
        incr bare
      }
    }
  }
  if { ![dict exists $points $net_name] } {
    fail "no feed point of $net_name in $::env(CHECK_FEED_POINTS)"
    continue
  }
  set unfed 0
  foreach point [dict get $points $net_name] {
    lassign $point layer x y
    set found 0
    foreach shape $shapes {
      if { [lindex $shape 0] eq $layer && [inside [list $x $y $x $y] [lindex $shape 1]] } {
        set found 1
        break
      }
    }
    if { !$found } {
      incr unfed
    }
  }
  set covered 0
  foreach shape [lsearch -all -inline -regexp $obstructions {^M[89] }] {
    foreach pin_shape $shapes {
      if { [lindex $shape 0] eq [lindex $pin_shape 0] && [overlap [lindex $shape 1] [lindex $pin_shape 1]] } {
        incr covered
        break
      }
    }
  }
  set text "pin $net_name on M8 and M9: $straps of the routed top's straps, [llength [dict get $points $net_name]] feed points"
  if { !$straps || $bare || $unfed || $covered } {
    fail "$text; $bare straps and $unfed feed points off the pin, $covered obstructions over it"
  } else {
    pass "$text, all under the pin and none under an obstruction"
  }
}

if { $failures } {
  puts "check_block_lef: $failures checks failed"
  exit 1
}
puts "check_block_lef: every rule holds"
