source [file join [file dirname [info script]] measure_layout.tcl]
set def $::env(MEASURE_DEF)
set block [load_layout $def]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set die [$block getDieArea]

# held tracks: k = 0, 3, 6 .. at 0.016 + 0.064 k um from the die's west edge
# A shape blocks a held track when it reaches into the width of a wire on the track or into the
# spacing beside it, so an L2 wire drawn there would break no rule.
set offset [expr { [$die xMin] + [ord::microns_to_dbu 0.016] }]
set pitch [ord::microns_to_dbu 0.064]
set reach [expr { [$m7 getWidth] / 2 + [$m7 getSpacing] }]
set held_count [expr { ([$die xMax] - $offset) / (3 * $pitch) + 1 }]
puts [format "M7: %d held tracks of %d across %.3f um, each kept clear over %.3f um of width" \
  $held_count [expr { ([$die xMax] - $offset) / $pitch + 1 }] [um [$die dx]] [um [expr { 2 * $reach }]]]

# the held track that a shape from xlo to xhi blocks, or -1
proc held_track { xlo xhi } {
  global offset pitch reach
  set first [expr { int(floor(double($xlo - $reach - $offset) / $pitch)) + 1 }]
  set last [expr { int(ceil(double($xhi + $reach - $offset) / $pitch)) - 1 }]
  for { set k [expr { max($first, 0) }] } { $k <= $last } { incr k } {
    if { $k % 3 == 0 } {
      return $k
    }
  }
  return -1
}

set counts {}
set examined {}
set examples {}
proc consider { source owner xlo ylo xhi yhi } {
  global counts examined examples
  dict incr examined $source
  set k [held_track $xlo $xhi]
  if { $k < 0 } {
    return
  }
  dict incr counts $source
  if { [llength $examples] < 8 } {
    lappend examples [format "%s of %s at x %.3f to %.3f, y %.3f to %.3f um on held track %d" $source $owner \
      [um $xlo] [um $xhi] [um $ylo] [um $yhi] $k]
  }
}

visit_layer_shapes $block $def $m7 consider

# figures
set total 0
foreach source {"signal wire" "special wire" "special via" "port pin" "obstruction" "fill" "cell shape"} {
  set count [expr { [dict exists $counts $source] ? [dict get $counts $source] : 0 }]
  set seen [expr { [dict exists $examined $source] ? [dict get $examined $source] : 0 }]
  puts [format "  %-13s %6d on held tracks of %7d M7 shapes" $source $count $seen]
  incr total $count
}
foreach example $examples {
  puts "  $example"
}
set text "M7 shapes on held tracks: $total, limit 0"
if { $total } {
  fail $text
} else {
  pass $text
}
finish measure_m7
