set failures 0

proc fail { text } {
  global failures
  puts "FAIL $text"
  incr failures
}

proc pass { text } {
  puts "PASS $text"
}

# stop at once when an input is missing or unreadable, since nothing after it can be measured
proc give_up { text } {
  fail $text
  puts "the measurement could not run"
  exit 1
}

proc finish { name } {
  global failures
  if { $failures } {
    puts "$name: $failures checks failed"
    exit 1
  }
  puts "$name: every check holds"
}

proc um { dbu } {
  ord::dbu_to_microns $dbu
}

proc load_layout { def } {
  if { [ord::get_db_tech] eq "NULL" } {
    foreach lef $::env(MEASURE_LEFS) {
      if { ![file readable $lef] } {
        give_up "LEF $lef is missing"
      }
      read_lef $lef
    }
  }
  if { ![file readable $def] } {
    give_up "layout $def is missing"
  }
  if { [catch { read_def $def } message] || [ord::get_db_block] eq "NULL" } {
    give_up "layout $def does not read: $message"
  }
  ord::get_db_block
}

# metal of a via on one layer, placed at x y: {xlo ylo xhi yhi}, or nothing
proc via_metal { via layer x y } {
  foreach box [$via getBoxes] {
    if { [$box getTechLayer] eq $layer } {
      return [list [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
        [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
    }
  }
  return {}
}

proc find_via { block name } {
  set via [$block findVia $name]
  if { $via eq "NULL" } {
    set via [[ord::get_db_tech] findVia $name]
  }
  if { $via eq "NULL" } {
    give_up "via $name of the routing is in no LEF or DEF"
  }
  return $via
}

# routed shapes of the regular nets, read from the DEF's NETS section: a dict from net name to a list
# of {layer xlo ylo xhi yhi} in dbu, for segments, via metal and patches; a segment adds its centre
# line {x0 y0 x1 y1}. Only nets in names (all when
# empty) and shapes on layers (all when empty) are kept.
# The database's wire decoder cannot hand its patches to Tcl, so the DEF is read as text. Segments
# are widened by half the layer's width and extended by as much at both ends unless the point gives
# its own extension, as DEF draws them.
proc routed_shapes { block def layers names } {
  set tech [ord::get_db_tech]
  set scale [expr { double([$block getDefUnits]) }]
  set shapes {}
  set in [open $def]
  set inside 0
  set net ""
  set keep 0
  set layer ""
  set point {}
  set vias {}
  while { [gets $in line] >= 0 } {
    if { !$inside } {
      if { [regexp {^NETS\s} $line] } {
        set inside 1
      } elseif { [regexp {^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units] } {
        set scale [expr { double([$block getDefUnits]) / $units }]
      }
      continue
    }
    if { [regexp {^END\s+NETS} $line] } {
      break
    }
    set tokens [regexp -all -inline {\S+} $line]
    set count [llength $tokens]
    for { set i 0 } { $i < $count } { incr i } {
      set token [lindex $tokens $i]
      if { $token eq "-" && $net eq "" } {
        set net [string map {\\ {}} [lindex $tokens [incr i]]]
        set keep [expr { ![llength $names] || [dict exists $names $net] }]
        set layer ""
      } elseif { $token eq ";" } {
        set net ""
        set layer ""
      } elseif { !$keep || $net eq "" } {
        continue
      } elseif { $token in {ROUTED FIXED COVER NEW} } {
        set layer [$tech findLayer [lindex $tokens [incr i]]]
        set point {}
      } elseif { $token eq "+" } {
        set layer ""
      } elseif { $layer eq "" } {
        continue
      } elseif { $token eq "(" } {
        set x [lindex $tokens [incr i]]
        set y [lindex $tokens [incr i]]
        set extension [expr { [$layer getWidth] / 2 }]
        if { [lindex $tokens [incr i]] ne ")" } {
          set extension [expr { round([lindex $tokens $i] * $scale) }]
          incr i
        }
        set x [expr { $x eq "*" ? [lindex $point 0] : round($x * $scale) }]
        set y [expr { $y eq "*" ? [lindex $point 1] : round($y * $scale) }]
        if { [llength $point] } {
          lassign $point x0 y0 extension0
          set half [expr { [$layer getWidth] / 2 }]
          if { $x0 == $x } {
            set box [list [expr { $x - $half }] [expr { min($y0, $y) - ($y0 < $y ? $extension0 : $extension) }] \
              [expr { $x + $half }] [expr { max($y0, $y) + ($y0 < $y ? $extension : $extension0) }]]
          } else {
            set box [list [expr { min($x0, $x) - ($x0 < $x ? $extension0 : $extension) }] [expr { $y - $half }] \
              [expr { max($x0, $x) + ($x0 < $x ? $extension : $extension0) }] [expr { $y + $half }]]
          }
          if { ![llength $layers] || [$layer getName] in $layers } {
            dict lappend shapes $net [list [$layer getName] {*}$box $x0 $y0 $x $y]
          }
        }
        set point [list $x $y $extension]
      } elseif { $token eq "RECT" } {
        lassign [lrange $tokens [expr { $i + 2 }] [expr { $i + 5 }]] dx0 dy0 dx1 dy1
        incr i 6
        lassign $point x y
        if { ![llength $layers] || [$layer getName] in $layers } {
          dict lappend shapes $net [list [$layer getName] [expr { $x + round($dx0 * $scale) }] \
            [expr { $y + round($dy0 * $scale) }] [expr { $x + round($dx1 * $scale) }] [expr { $y + round($dy1 * $scale) }]]
        }
      } elseif { $token in {MASK STYLE TAPERRULE} } {
        incr i
      } elseif { $token in {TAPER} } {
        continue
      } elseif { $token eq "VIRTUAL" } {
        incr i 4
        set point {}
      } else {
        if { ![dict exists $vias $token] } {
          dict set vias $token [find_via $block $token]
        }
        set via [dict get $vias $token]
        lassign $point x y
        foreach via_layer [list [$via getBottomLayer] [$via getTopLayer]] {
          set metal [via_metal $via $via_layer $x $y]
          if { [llength $metal] && (![llength $layers] || [$via_layer getName] in $layers) } {
            dict lappend shapes $net [list [$via_layer getName] {*}$metal]
          }
        }
        set layer [expr { $layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer] }]
      }
    }
  }
  close $in
  if { !$inside } {
    give_up "$def has no NETS section"
  }
  return $shapes
}

# every shape of a layer in a layout: signal wires and their vias, special wires and vias, port pins,
# obstructions, fill, and the pins and obstructions of the cells and blocks, each passed to visit
# with its source, owner and box
proc visit_layer_shapes { block def layer visit } {
  # signal wires and their vias
  dict for { net shapes } [routed_shapes $block $def [$layer getName] {}] {
    foreach shape $shapes {
      {*}$visit "signal wire" $net {*}[lrange $shape 1 4]
    }
  }

  # supply and other special wires, vias included
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] } {
          if { [$box getTechLayer] eq $layer } {
            {*}$visit "special wire" [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
          continue
        }
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        set metal [via_metal $via $layer $x $y]
        if { [llength $metal] } {
          {*}$visit "special via" [$net getName] {*}$metal
        }
      }
    }
  }

  # ports
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [$box getTechLayer] eq $layer } {
          {*}$visit "port pin" [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }

  # routing obstructions and fill
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] eq $layer } {
      {*}$visit "obstruction" block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach fill [$block getFills] {
    if { [$fill getTechLayer] eq $layer } {
      set box [$fill getRect]
      {*}$visit "fill" block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }

  # pins and obstructions of the cells and tiles
  # Only an unrotated instance is taken: a master with M7 shapes in any other orientation fails.
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set boxes {}
      foreach box [$master getObstructions] {
        if { [$box getTechLayer] eq $layer } {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if { [$box getTechLayer] eq $layer } {
              lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
      }
      if { [llength $boxes] } {
        dict set masters [$master getName] $boxes
      }
    }
  }
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { ![dict exists $masters $name] } {
      continue
    }
    if { [$inst getOrient] ne "R0" } {
      fail "[$inst getName] ($name) has M7 shapes and is placed [$inst getOrient], which this script does not turn"
      continue
    }
    lassign [$inst getLocation] x y
    foreach box [dict get $masters $name] {
      lassign $box xlo ylo xhi yhi
      {*}$visit "cell shape" [$inst getName] [expr { $x + $xlo }] [expr { $y + $ylo }] [expr { $x + $xhi }] [expr { $y + $yhi }]
    }
  }
}
