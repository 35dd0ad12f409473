# port bits by name, in index order
proc port_bits { block base } {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { $name eq $base } {
      lappend bits [list 0 $name]
    } elseif { [regexp "^${base}\\\[(\\d+)\\\]\$" $name -> index] } {
      lappend bits [list $index $name]
    }
  }
  if { ![llength $bits] } {
    error "pins: no port $base"
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# spans across a layer's direction taken by supply shapes, widened by a clearance
proc supply_spans { block layer_name vertical clearance } {
  set spans {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni { POWER GROUND } } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] ne $layer_name } {
          continue
        }
        if { $vertical } {
          lappend spans [list [expr { [$box xMin] - $clearance }] [expr { [$box xMax] + $clearance }]]
        } else {
          lappend spans [list [expr { [$box yMin] - $clearance }] [expr { [$box yMax] + $clearance }]]
        }
      }
    }
  }
  return $spans
}

# track centres of a layer across its direction
proc layer_tracks { block layer_name } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { [$layer getDirection] eq "VERTICAL" } {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

# the free track nearest a place, or -1 if none lies within reach
proc free_track { tracks spans taken place reach half_width } {
  set best -1
  foreach track $tracks {
    set distance [expr { abs($track - $place) }]
    if { $distance > $reach || ($best >= 0 && $distance >= abs($best - $place)) } {
      continue
    }
    if { [dict exists $taken $track] } {
      continue
    }
    set clear 1
    foreach span $spans {
      if { $track + $half_width > [lindex $span 0] && $track - $half_width < [lindex $span 1] } {
        set clear 0
        break
      }
    }
    if { $clear } {
      set best $track
    }
  }
  return $best
}
