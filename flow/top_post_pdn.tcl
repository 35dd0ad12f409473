source [file dirname [info script]]/feed_points.tcl

set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set m8 [[ord::get_db_tech] findLayer M8]

# M8 strap boxes of a net, by bottom edge
proc m8_straps { net layer } {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $layer } {
        lappend straps $box
      }
    }
  }
  return $straps
}

proc covered { straps x y } {
  foreach box $straps {
    if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
      return 1
    }
  }
  return 0
}

# feed stacks onto the tiles' straps and the top's own M6 straps
set stacks 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps [m8_straps $net $m8]
  set targets {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $m6 } {
        lappend targets [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] 0]
      }
    }
  }
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set mterm [[$inst getMaster] findMTerm $net_name]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] eq $m6 } {
          lappend targets [list [expr { $inst_x + [$box xMin] }] [expr { $inst_x + [$box xMax] }] \
            [expr { $inst_y + [$box yMin] }] [expr { $inst_y + [$box yMax] }] $inst_x]
        }
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach target $targets {
    lassign $target xlo xhi ylo yhi origin
    foreach x [feed::columns $xlo $xhi $origin] {
      set y [expr { ($ylo + $yhi) / 2 }]
      if { ![covered $straps $x $y] } {
        error "pdn: no $net_name M8 strap over the M6 strap at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
      }
      feed::stack $swire $x $ylo $yhi
      incr stacks
    }
  }
}
puts "pdn: $stacks feed stacks from M8 to M6"

# bump points
# The chip feeds the top through bumps on a 43.2 um grid for each rail, on every second M9 strap
# of the rail, with the VSS bumps half a step above the VDD bumps. A bump's pad spans 16 um of its
# strap, so each bump is five points 4 um apart along the strap, as sign-off sources.
set m9 [[ord::get_db_tech] findLayer M9]
set die [$block getDieArea]
set bump_pitch [ord::microns_to_dbu 43.2]
set points [open $::env(REPORTS_DIR)/feed_points.toml w]
foreach net_name {VDD VSS} first_y {21.6 43.2} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $m9 } {
        lappend straps [expr { ([$box xMin] + [$box xMax]) / 2 }]
      }
    }
  }
  set straps [lsort -integer -unique $straps]
  set entries {}
  for { set index 0 } { $index < [llength $straps] } { incr index 2 } {
    set x [lindex $straps $index]
    for { set y [ord::microns_to_dbu $first_y] } { $y < [$die yMax] - [ord::microns_to_dbu 8.0] } { incr y $bump_pitch } {
      foreach offset {-8.0 -4.0 0.0 4.0 8.0} {
        set point_y [ord::dbu_to_microns [expr { $y + [ord::microns_to_dbu $offset] }]]
        lappend entries "\[\"M9\", [ord::dbu_to_microns $x], $point_y\]"
      }
    }
  }
  if { ![llength $entries] } {
    error "pdn: no M9 strap of $net_name for bumps"
  }
  puts $points "sources.$net_name = \[[join $entries {, }]\]"
}
close $points

source [file dirname [info script]]/top_pins.tcl

write_def $::env(RESULTS_DIR)/2_4_floorplan_pdn.def
