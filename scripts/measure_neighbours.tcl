source [file join [file dirname [info script]] measure_layout.tcl]
set def $::env(MEASURE_DEF)
set block [load_layout $def]

# tiles by row and column
set tiles {}
foreach inst [$block getInsts] {
  if { [regexp {^u_tile_([0-9]+)_([0-9]+)$} [$inst getName] -> row column] && [[$inst getMaster] isBlock] } {
    dict set tiles $row $column $inst
  }
}
if { [dict size $tiles] != 4 || [llength [join [dict values $tiles]]] != 32 } {
  give_up "the top does not hold 16 tiles u_tile_R_C in 4 rows"
}
proc tile { row column } {
  global tiles
  dict get $tiles $row $column
}
set channel_x [expr { [[[tile 0 1] getBBox] xMin] - [[[tile 0 0] getBBox] xMax] }]
set channel_y [expr { [[[tile 0 0] getBBox] yMin] - [[[tile 1 0] getBBox] yMax] }]
set strip_edge [expr { [[[tile 0 0] getBBox] xMin] - $channel_x }]
puts [format "channels %.3f um between columns and from the strip, %.3f um between rows; strip edge at x %.3f um" \
  [um $channel_x] [um $channel_y] [um $strip_edge]]

# neighbour pins: driver pin, receiver pin, the axis the net crosses on, channel width
# East: A pair and B, control, reset and scan e. West: drain chain and scan w. South: column path.
set links {}
proc add_links { driver receiver pairs axis width } {
  global links
  foreach { out in } $pairs {
    foreach iterm [$driver getITerms] {
      set name [[$iterm getMTerm] getName]
      if { [regexp "^${out}(\\\[\[0-9\]+\\\])?\$" $name -> index] } {
        set partner [$receiver findITerm $in$index]
        if { $partner eq "NULL" } {
          fail "[$driver getName]/$name has no partner [$receiver getName]/$in$index"
          continue
        }
        lappend links [list $iterm $partner $axis $width]
      }
    }
  }
}
set east_pins {ab_out ab_in ab_ctl_out ab_ctl_in rst_n_east mx_rst_n scan_out_e scan_in_e}
set west_pins {dn_out dn_in dn_out_tag dn_in_tag scan_out_w scan_in_w}
set south_pins {col_out col_in col_out_tag col_in_tag}
for { set row 0 } { $row < 4 } { incr row } {
  for { set column 0 } { $column < 4 } { incr column } {
    if { $column < 3 } {
      add_links [tile $row $column] [tile $row [expr { $column + 1 }]] $east_pins x $channel_x
      add_links [tile $row [expr { $column + 1 }]] [tile $row $column] $west_pins x $channel_x
    }
    if { $row < 3 } {
      add_links [tile $row $column] [tile [expr { $row + 1 }] $column] $south_pins y $channel_y
    }
  }
}

# pins of the tile column 0 that the strip drives or takes
set strip_links {}
foreach row {0 1 2 3} {
  foreach iterm [[tile $row 0] getITerms] {
    if { [regexp {^(ab_in|ab_ctl_in|mx_rst_n|scan_in_e|dn_out|dn_out_tag|scan_out_w)(\[[0-9]+\])?$} [[$iterm getMTerm] getName]] } {
      lappend strip_links $iterm
    }
  }
}
# scan turns at the east margin: scan_out_e of each east tile into scan_in_w of the same tile
set turns {}
foreach row {0 1 2 3} {
  set out [[tile $row 3] findITerm scan_out_e]
  set in [[tile $row 3] findITerm scan_in_w]
  if { $out eq "NULL" || $in eq "NULL" } {
    give_up "tile ($row, 3) has no scan_out_e or scan_in_w pin"
  }
  lappend turns [list $out $in]
}
puts "[llength $links] nets between tiles, [llength $strip_links] between the strip and tile column 0, [llength $turns] scan turns"

proc pin_of { iterm } {
  set box [$iterm getBBox]
  set layer ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [[$geometry getTechLayer] getName]
    }
  }
  list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc full_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# routed shapes of the nets concerned
set wanted {}
foreach link $links {
  dict set wanted [[[lindex $link 0] getNet] getName] 1
}
foreach iterm $strip_links {
  if { [$iterm getNet] ne "NULL" } {
    dict set wanted [[$iterm getNet] getName] 1
  }
}
foreach turn $turns {
  if { [[lindex $turn 0] getNet] ne "NULL" } {
    dict set wanted [[[lindex $turn 0] getNet] getName] 1
  }
}
set routes [routed_shapes $block $def {} $wanted]

# length of a route's centre lines between lo and hi on the axis; a segment that runs across the
# axis counts whole where it stands inside that range
proc routed_length { shapes axis lo hi } {
  set length 0
  foreach shape $shapes {
    if { [llength $shape] < 9 } {
      continue
    }
    lassign [lrange $shape 5 8] x0 y0 x1 y1
    if { $axis eq "y" } {
      lassign [list $y0 $x0 $y1 $x1] x0 y0 x1 y1
    }
    if { $y0 == $y1 } {
      incr length [expr { max(0, min(max($x0, $x1), $hi) - max(min($x0, $x1), $lo)) }]
    } elseif { $x0 >= $lo && $x0 <= $hi } {
      incr length [expr { abs($y1 - $y0) }]
    }
  }
  return $length
}

# how far the shapes reach outside a box {xlo ylo xhi yhi}
proc outside_by { shapes box } {
  lassign $box xlo ylo xhi yhi
  set worst 0
  foreach shape $shapes {
    lassign [lrange $shape 1 4] a b c d
    set worst [expr { max($worst, $xlo - $a, $ylo - $b, $c - $xhi, $d - $yhi) }]
  }
  return $worst
}

set counts {not_two_pin 0 off_track 0 unrouted 0 too_long 0 outside 0}
set examples {}
set worst_length {0 ""}
proc miss { kind text } {
  global counts examples
  dict incr counts $kind
  if { [dict get $counts $kind] <= 3 } {
    lappend examples "$kind: $text"
  }
}

# nets between tiles
foreach link $links {
  lassign $link driver receiver axis width
  set net [$driver getNet]
  set label "[full_name $driver] to [full_name $receiver]"
  if { $net eq "NULL" || $net ne [$receiver getNet] || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] } {
    miss not_two_pin "$label is not one net joining the two pins alone"
    continue
  }
  lassign [pin_of $driver] layer_a ax0 ay0 ax1 ay1
  lassign [pin_of $receiver] layer_b bx0 by0 bx1 by1
  set across_a [expr { $axis eq "x" ? $ay0 + $ay1 : $ax0 + $ax1 }]
  set across_b [expr { $axis eq "x" ? $by0 + $by1 : $bx0 + $bx1 }]
  if { $layer_a ne $layer_b || $across_a != $across_b } {
    miss off_track [format "%s: %s at %.3f um against %s at %.3f um" $label $layer_a [um [expr { $across_a / 2 }]] \
      $layer_b [um [expr { $across_b / 2 }]]]
  }
  if { ![dict exists $routes [$net getName]] } {
    miss unrouted "$label has no routed wire"
    continue
  }
  set shapes [dict get $routes [$net getName]]
  set length [routed_length $shapes $axis -1000000000 1000000000]
  if { $length > [lindex $worst_length 0] } {
    set worst_length [list $length $label $width]
  }
  if { $length > $width + [ord::microns_to_dbu 4.0] } {
    miss too_long [format "%s is %.3f um long across a channel of %.3f um" $label [um $length] [um $width]]
  }

  # the channel: between the two pins along the axis, inside the tiles' band across it
  set tile_box [[$driver getInst] getBBox]
  if { $axis eq "x" } {
    set channel [list [expr { min($ax0, $bx0) }] [$tile_box yMin] [expr { max($ax1, $bx1) }] [$tile_box yMax]]
  } else {
    set channel [list [$tile_box xMin] [expr { min($ay0, $by0) }] [$tile_box xMax] [expr { max($ay1, $by1) }]]
  }
  set beyond [outside_by $shapes $channel]
  if { $beyond > 0 } {
    miss outside [format "%s reaches %.3f um outside its channel" $label [um $beyond]]
  }
}

# nets between the strip and tile column 0: the strip end may lie anywhere in the strip, so only the
# part east of the strip's edge is held to the channel
foreach iterm $strip_links {
  set net [$iterm getNet]
  set label "[full_name $iterm] to the strip"
  if { $net eq "NULL" } {
    miss not_two_pin "[full_name $iterm] is not connected"
    continue
  }
  set others 0
  foreach other [$net getITerms] {
    if { $other ne $iterm && [[[$other getInst] getBBox] xMax] > $strip_edge } {
      incr others
    }
  }
  if { $others || [llength [$net getBTerms]] && [[$iterm getMTerm] getName] ni {scan_in_e scan_out_w} } {
    miss not_two_pin "$label also reaches cells or ports outside the strip"
    continue
  }
  if { ![dict exists $routes [$net getName]] } {
    miss unrouted "$label has no routed wire"
    continue
  }
  lassign [pin_of $iterm] layer px0 py0 px1 py1
  set shapes {}
  foreach shape [dict get $routes [$net getName]] {
    if { [lindex $shape 3] > $strip_edge } {
      lappend shapes $shape
    }
  }
  set length [routed_length $shapes x $strip_edge $px1]
  if { $length > [lindex $worst_length 0] } {
    set worst_length [list $length $label $channel_x]
  }
  if { $length > $channel_x + [ord::microns_to_dbu 4.0] } {
    miss too_long [format "%s runs %.3f um east of the strip across a channel of %.3f um" $label [um $length] [um $channel_x]]
  }
  set beyond [outside_by $shapes [list [[$block getDieArea] xMin] $py0 $px1 $py1]]
  if { $beyond > [[[ord::get_db_tech] findLayer $layer] getPitch] } {
    miss off_track [format "%s leaves the track of its pin by %.3f um in the channel" $label [um $beyond]]
  }
}

# scan turns: one net between the two pins, held to the column channel plus 4 um like the nets
# between tiles, and inside the margin east of the tile, within the tile's height
set margin_east [[$block getDieArea] xMax]
foreach turn $turns {
  lassign $turn driver receiver
  set net [$driver getNet]
  set label "[full_name $driver] to [full_name $receiver]"
  if { $net eq "NULL" || $net ne [$receiver getNet] || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] } {
    miss not_two_pin "$label is not one net joining the two pins alone"
    continue
  }
  if { ![dict exists $routes [$net getName]] } {
    miss unrouted "$label has no routed wire"
    continue
  }
  set shapes [dict get $routes [$net getName]]
  set length [routed_length $shapes x -1000000000 1000000000]
  if { $length > [lindex $worst_length 0] } {
    set worst_length [list $length $label $channel_x]
  }
  if { $length > $channel_x + [ord::microns_to_dbu 4.0] } {
    miss too_long [format "%s is %.3f um long, against a channel of %.3f um" $label [um $length] [um $channel_x]]
  }
  set tile_box [[$driver getInst] getBBox]
  set beyond [outside_by $shapes [list [expr { [$tile_box xMax] - [ord::microns_to_dbu 1.0] }] [$tile_box yMin] \
    $margin_east [$tile_box yMax]]]
  if { $beyond > 0 } {
    miss outside [format "%s reaches %.3f um outside the east margin" $label [um $beyond]]
  }
}

# figures
set total [expr { [llength $links] + [llength $strip_links] + [llength $turns] }]
dict for { kind count } $counts {
  puts [format "  %-12s %5d of %d nets" $kind $count $total]
}
foreach example $examples {
  puts "  $example"
}
if { [lindex $worst_length 1] ne "" } {
  puts [format "longest neighbour route: %.3f um, %s (channel %.3f um)" [um [lindex $worst_length 0]] \
    [lindex $worst_length 1] [um [lindex $worst_length 2]]]
}
foreach { kind text } {
  not_two_pin "neighbour nets that are not a single net between their two pins"
  off_track "neighbour nets whose pins do not face on one track"
  unrouted "neighbour nets without a routed wire"
  too_long "neighbour nets longer than the channel width plus 4 um"
  outside "neighbour nets that leave their channel"
} {
  set line "$text: [dict get $counts $kind] of $total, limit 0"
  if { [dict get $counts $kind] } {
    fail $line
  } else {
    pass $line
  }
}
finish measure_neighbours
