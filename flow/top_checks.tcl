# M7 checks of the routed top
# Every third M7 track from the die's west edge (k = 0, 3, 6 .. at 0.016 + 0.064 k um) belongs to
# the chip's L2 buses, and no clock of the top may use M7. A shape blocks a held track when it
# comes within half a wire width of the track's centre line.
namespace eval top_checks {
  variable track_offset 16
  variable held_pitch 192
}

# x extents {xMin xMax} of the M7 parts of a shape: a wire, or the M7 layer of a via at x, y
proc top_checks::via_boxes { via x m7 } {
  set boxes {}
  foreach box [$via getBoxes] {
    if { [$box getTechLayer] eq $m7 } {
      lappend boxes [list [expr { $x + [$box xMin] }] [expr { $x + [$box xMax] }]]
    }
  }
  return $boxes
}

# M7 extents of a net's routed wire and special wires
proc top_checks::m7_boxes { net m7 } {
  set boxes {}
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while { [$shapes next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x
        lappend boxes {*}[top_checks::via_boxes $via $x $m7]
      } elseif { [$shape getTechLayer] eq $m7 } {
        lappend boxes [list [$shape xMin] [$shape xMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via eq "NULL" } {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x
        lappend boxes {*}[top_checks::via_boxes $via $x $m7]
      } elseif { [$sbox getTechLayer] eq $m7 } {
        lappend boxes [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
  return $boxes
}

# count of M7 extents that block a held track
proc top_checks::held_track_shapes { boxes } {
  variable track_offset
  variable held_pitch
  set half [expr { [[[ord::get_db_tech] findLayer M7] getWidth] / 2 }]
  set count 0
  foreach box $boxes {
    lassign $box x_min x_max
    set first [expr { ($x_min - $half - $track_offset) / $held_pitch + 1 }]
    set last [expr { ($x_max + $half - $track_offset + $held_pitch - 1) / $held_pitch - 1 }]
    if { $first <= $last } {
      incr count
    }
  }
  return $count
}

# both checks over the whole design; writes their figures and fails the step on any fault
proc top_checks::m7 { file } {
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set clock_nets {}
  foreach net [tree::clock_network] {
    dict set clock_nets [$net getName] 1
  }
  set shapes 0
  set held 0
  set clock_shapes 0
  set faults {}
  foreach net [$block getNets] {
    set boxes [top_checks::m7_boxes $net $m7]
    incr shapes [llength $boxes]
    set blocking [top_checks::held_track_shapes $boxes]
    if { $blocking } {
      incr held $blocking
      lappend faults "[$net getName]: $blocking M7 shapes on held tracks"
    }
    if { [llength $boxes] && [dict exists $clock_nets [$net getName]] } {
      incr clock_shapes [llength $boxes]
      lappend faults "[$net getName]: clock net with [llength $boxes] M7 shapes"
    }
  }
  set out [open $file w]
  puts $out "m7_shapes $shapes"
  puts $out "held_track_shapes $held"
  puts $out "clock_nets [dict size $clock_nets]"
  puts $out "clock_m7_shapes $clock_shapes"
  foreach fault [lrange $faults 0 49] {
    puts $out $fault
  }
  close $out
  puts [exec cat $file]
  if { [llength $faults] } {
    error "M7: [llength $faults] nets break the held tracks or carry a clock on M7"
  }
}
