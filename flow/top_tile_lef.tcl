# A copy of a block's LEF whose obstructions stop at the block's outline. The tile's abstract
# bloats the obstructions of every layer 23 nm past its north and south edges, over the M5 pins
# there, and the router then finds no way into those pins (DRT-0073).
lassign $argv source target
set in [open $source]
set lines [split [read -nonewline $in] \n]
close $in

proc clip { value low high } {
  expr { max($low, min($high, $value)) }
}

set out [open $target w]
set obstructions 0
set clipped 0
foreach line $lines {
  regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height
  if { [regexp {^\s*OBS\s*$} $line] } {
    set obstructions 1
  } elseif { $obstructions && [regexp {^\s*END\s*$} $line] } {
    set obstructions 0
  } elseif { $obstructions && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x1 y1 x2 y2] } {
    set box [list [clip $x1 0 $width] [clip $y1 0 $height] [clip $x2 0 $width] [clip $y2 0 $height]]
    if { $box ne [list $x1 $y1 $x2 $y2] } {
      incr clipped
    }
    set line "$lead[join $box { }] ;"
  }
  puts $out $line
}
close $out
puts "$target: $clipped obstructions clipped to the outline"
