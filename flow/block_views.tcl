# block views for the core, one corner a session
# The tiles are timed by their own views of the same corner, which VIEW_LIBS brings in.
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set stem [file rootname $::env(VIEW_LIB)]
file mkdir [file dirname $::env(VIEW_LIB)]

# parasitics of the routed top
# The views are timed on sign-off's extraction, which the hand-off carries beside them. On the layout
# tool's own extraction, the view read dr_data's output hold 12.4 ps optimistic at SS against the flat
# block in release 1.2's run. The parasitics are read before the constraints, so that the port
# budgets take their reference register as sign-off's sessions do, and again behind them, because
# the constraints set loads.
proc read_parasitics { file } {
  set in [open $file]
  while { [gets $in line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider] } {}
  close $in
  if { ![info exists divider] || $divider ne "/" } {
    error "views: $file does not divide its names by /"
  }
  read_spef $file
}

if { ![file readable $::env(VIEW_SPEF)] } {
  error "views: no parasitics at $::env(VIEW_SPEF)"
}
read_parasitics $::env(VIEW_SPEF)

# functional constraints without the core's driving cell
# The constraints drive every input, mx_clk included, by the core's BUFx4 cell. The view leaves the
# driver to the core, so the constraints are read from a copy without their set_driving_cell lines.
# Loads stay.
set in [open $::env(VIEW_SDC)]
set lines [split [read -nonewline $in] \n]
close $in
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set out [open ${stem}_constraints.sdc w]
puts $out [join $kept \n]
close $out
puts "views: [expr { [llength $lines] - [llength $kept] }] set_driving_cell lines left out of $::env(VIEW_SDC)"

set ::clock_tree_built 1
read_sdc ${stem}_constraints.sdc
set_propagated_clock [all_clocks]
read_parasitics $::env(VIEW_SPEF)

# gate inputs on one net, timed as sign-off times them
source $::env(VIEW_TIMING_TCL)

write_timing_model -library_name [file tail $stem] -cell_name mxu $::env(VIEW_LIB)

# abstract, at one corner
# The stock abstract covers every occupied layer over the whole die and a little past it, and gives
# the supplies only the grid's pins at the die edge. It is rewritten: every shape is clipped to the
# outline, M8 and M9 carry the supply straps as VDD and VSS pins with no obstruction, and M7 is
# obstructed only on the block's own tracks, one wire wide. A single stripe between two held tracks
# would be a wide shape, which needs 0.072 um of spacing and so would close the held track to the
# chip's router.
proc clip { box width height } {
  lassign $box x1 y1 x2 y2
  list [expr { max(0, min($width, $x1)) }] [expr { max(0, min($height, $y1)) }] \
    [expr { max(0, min($width, $x2)) }] [expr { max(0, min($height, $y2)) }]
}

proc microns { box } {
  join [lmap value $box { ord::dbu_to_microns $value }] { }
}

proc inside { box boxes } {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other ox1 oy1 ox2 oy2
    if { $x1 >= $ox1 && $y1 >= $oy1 && $x2 <= $ox2 && $y2 <= $oy2 } {
      return 1
    }
  }
  return 0
}

if { [info exists ::env(VIEW_LEF)] } {
  set die [$block getDieArea]
  set die_width [$die xMax]
  set die_height [$die yMax]
  if { [$die xMin] != 0 || [$die yMin] != 0 } {
    error "views: the die does not start at the origin"
  }

  # supply pins: the M8 and M9 shapes of the supply nets, via metal included where it leaves a strap
  set supply_layers {M8 M9}
  set supply_pins {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni { POWER GROUND } } {
      continue
    }
    set straps {}
    set vias {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] } {
          set layer [[$box getTechLayer] getName]
          if { $layer in $supply_layers } {
            dict lappend straps $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
          continue
        }
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach metal [$via getBoxes] {
          set layer [[$metal getTechLayer] getName]
          if { $layer in $supply_layers } {
            dict lappend vias $layer [list [expr { $x + [$metal xMin] }] [expr { $y + [$metal yMin] }] \
              [expr { $x + [$metal xMax] }] [expr { $y + [$metal yMax] }]]
          }
        }
      }
    }
    foreach layer $supply_layers {
      if { ![dict exists $straps $layer] } {
        error "views: supply net [$net getName] has no strap on $layer"
      }
      set shapes [dict get $straps $layer]
      set loose 0
      if { [dict exists $vias $layer] } {
        foreach box [dict get $vias $layer] {
          if { ![inside $box [dict get $straps $layer]] } {
            lappend shapes $box
            incr loose
          }
        }
      }
      dict set supply_pins [$net getName] $layer [lmap box $shapes { clip $box $die_width $die_height }]
      puts "views: [$net getName] on $layer, [llength [dict get $straps $layer]] straps and $loose via pads beside them"
    }
  }
  if { [dict size $supply_pins] != 2 } {
    error "views: [dict size $supply_pins] supply nets, not VDD and VSS"
  }

  # M7 obstruction: one wire on each track of the block's own grid, over the whole height
  set m7 [$tech findLayer M7]
  set half_width [expr { [$m7 getWidth] / 2 }]
  set reach [expr { $half_width + [$m7 getSpacing] }]
  set held_offset [ord::microns_to_dbu 0.016]
  set held_step [ord::microns_to_dbu 0.192]
  set m7_stripes {}
  set tracks {}
  foreach x [[$block findTrackGrid $m7] getGridX] {
    if { ($x - $held_offset) % $held_step == 0 } {
      error "views: held M7 track at [ord::dbu_to_microns $x] um is in the block's track grid"
    }
    dict set tracks $x 1
    lappend m7_stripes [clip [list [expr { $x - $half_width }] 0 [expr { $x + $half_width }] $die_height] $die_width $die_height]
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [$box getTechLayer] eq $m7 } {
          set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
          if { ![dict exists $tracks $centre] || [$box getDX] > [$m7 getWidth] } {
            error "views: M7 shape of [$net getName] at [ord::dbu_to_microns [$box xMin]] um lies off the block's tracks"
          }
        }
      }
    }
  }
  puts "views: [llength $m7_stripes] M7 obstruction stripes, the held tracks kept clear over [ord::dbu_to_microns [expr { 2 * $reach }]] um"

  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF).stock
  set in [open $::env(VIEW_LEF).stock]
  set lines [split [read -nonewline $in] \n]
  close $in
  set out [open $::env(VIEW_LEF) w]
  set skip ""
  set obstructions 0
  set layer ""
  set clipped 0
  foreach line $lines {
    if { $skip ne "" } {
      if { [string trim $line] eq $skip } {
        puts $out $line
        set skip ""
      }
      continue
    }
    if { [regexp {^\s*PIN\s+(\S+)} $line -> pin] && [dict exists $supply_pins $pin] } {
      set use [expr { [[$block findNet $pin] getSigType] eq "POWER" ? "POWER" : "GROUND" }]
      puts $out "  PIN $pin\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
      dict for { supply_layer boxes } [dict get $supply_pins $pin] {
        puts $out "      LAYER $supply_layer ;"
        foreach box $boxes {
          puts $out "        RECT  [microns $box] ;"
        }
      }
      puts $out "    END"
      set skip "END $pin"
      continue
    }
    if { [regexp {^\s*OBS\s*$} $line] } {
      set obstructions 1
    } elseif { $obstructions && [regexp {^\s*END\s*$} $line] } {
      puts $out "    LAYER M7 ;"
      foreach box $m7_stripes {
        puts $out "     RECT  [microns $box] ;"
      }
      set obstructions 0
    } elseif { $obstructions } {
      regexp {^\s*LAYER\s+(\S+)} $line -> layer
      if { $layer in [concat M7 $supply_layers] } {
        continue
      }
    }
    if { [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x1 y1 x2 y2] } {
      set box [lmap value [list $x1 $y1 $x2 $y2] { ord::microns_to_dbu $value }]
      set inner [clip $box $die_width $die_height]
      if { $inner ne $box } {
        incr clipped
      }
      set line "$lead[microns $inner] ;"
    }
    puts $out $line
  }
  close $out
  puts "views: $clipped shapes clipped to the outline"
}

# figures at this corner
# The strip's flip-flops only: each one's clock arrival is taken midway between its early and late
# edge, derates included. The spare flip-flops take no clock edge in functional mode.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if { [string match ICG* $ref] || $ref eq "mxu_tile" || [string match spare_* [get_full_name $pin]] } {
    continue
  }
  lappend arrivals [expr { ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2 }]
}
set arrivals [lsort -real $arrivals]
set figures [open ${stem}_figures.txt w]
puts $figures "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $figures "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $figures "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $figures "strip_clock_insertion_ps [format %.1f [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]]"
puts $figures "strip_clock_skew_ps [format %.1f [expr { [lindex $arrivals end] - [lindex $arrivals 0] }]]"
close $figures
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 > ${stem}_setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > ${stem}_hold.rpt
