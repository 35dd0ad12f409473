# via stacks from the top's M8 straps down to M6
# M7 tracks stand at 0.016 + 0.064 k um from the die's west edge, and every track with k divisible by
# 3 is held free for the chip's L2 buses. A stack stands on track k = 28 + 162 j of its frame (the
# tile's origin, or the die's for the top's own straps), one every 10.368 um, so it always lands
# beside a held track and never on one. The tile's origins are multiples of 1.728 um, 27 tracks, so
# the held tracks fall alike in every tile, and the stacks on a tile's straps are its IR-drop feed
# points.
namespace eval feed {
  variable track_offset 16
  variable track_pitch 64
  variable first_track 28
  variable track_step 162
  variable cut_pitch 96
  variable cut_count 3
}

# x of the stacks on a strap that spans xlo to xhi, in a frame starting at origin (all in dbu)
proc feed::columns { xlo xhi origin } {
  variable track_offset
  variable track_pitch
  variable first_track
  variable track_step
  set columns {}
  set margin $track_pitch
  for { set k $first_track } { 1 } { incr k $track_step } {
    set x [expr { $origin + $track_offset + $k * $track_pitch }]
    if { $x > $xhi - $margin } {
      break
    }
    if { $x >= $xlo + $margin } {
      lappend columns $x
    }
  }
  return $columns
}

# cut centres across a strap that spans ylo to yhi
proc feed::rows { ylo yhi } {
  variable cut_pitch
  variable cut_count
  set middle [expr { ($ylo + $yhi) / 2 }]
  set first [expr { $middle - ($cut_count - 1) * $cut_pitch / 2 }]
  set rows {}
  for { set i 0 } { $i < $cut_count } { incr i } {
    lappend rows [expr { $first + $i * $cut_pitch }]
  }
  return $rows
}

# one stack: an M7 bar on its track with V6 and V7 cuts, joining an M6 strap to the M8 strap over it
proc feed::stack { swire x ylo yhi } {
  set tech [ord::get_db_tech]
  set via67 [$tech findVia VIA67]
  set via78 [$tech findVia VIA78]
  set m7 [$tech findLayer M7]
  set rows [feed::rows $ylo $yhi]
  set half_width [expr { [$m7 getWidth] / 2 }]
  odb::dbSBox_create $swire $m7 [expr { $x - $half_width }] [expr { [lindex $rows 0] - 27 }] \
    [expr { $x + $half_width }] [expr { [lindex $rows end] + 27 }] STRIPE
  foreach y $rows {
    odb::dbSBox_create $swire $via67 $x $y STRIPE
    odb::dbSBox_create $swire $via78 $x $y STRIPE
  }
}
