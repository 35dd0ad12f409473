foreach lef $::env(BAD_LEFS) {
  read_lef $lef
}
read_def $::env(BAD_SOURCE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# a net's wire from paths of {layer {x y} {x y} ..}
proc draw { net paths } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    set wire [odb::dbWire_create $net]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    $encoder newPath [[ord::get_db_tech] findLayer [lindex $path 0]] ROUTED
    foreach point [lrange $path 1 end] {
      $encoder addPoint {*}$point
    }
  }
  $encoder end
}

proc pin_centre { iterm } {
  set box [$iterm getBBox]
  set layer ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [[$geometry getTechLayer] getName]
    }
  }
  list $layer [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

switch $::env(BAD_KIND) {
  m7 {
    # a signal wire on held track k = 300, 10 um long
    set x [expr { [[$block getDieArea] xMin] + [ord::microns_to_dbu [expr { 0.016 + 0.064 * 300 }]] }]
    set net [odb::dbNet_create $block measure_held_track_wire]
    draw $net [list [list M7 [list $x [ord::microns_to_dbu 50]] [list $x [ord::microns_to_dbu 60]]]]
  }
  slvt {
    # every other LVT cell swapped for its SLVT twin
    set count 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if { [regexp {^(.*)_L$} $name -> base] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name] && [incr count] % 2 } {
        set twin [[ord::get_db] findMaster ${base}_SL]
        if { $twin ne "NULL" } {
          $inst swapMaster $twin
        }
      }
    }
  }
  hold {
    # hold cells of about a tenth of the cell area added under the repair's names
    set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
    for { set i 0 } { $i < 3000 } { incr i } {
      odb::dbInst_create $block $master hold[expr { 900000 + $i }]
    }
  }
  spare_cluster {
    # one spare cluster of the tile removed, cell by cell
    foreach inst [$block getInsts] {
      if { [string match spare_1_2_* [$inst getName]] } {
        odb::dbInst_destroy $inst
      }
    }
  }
  spare_input {
    # one input of a spare gate taken off its tie cell
    [[$block findInst spare_2_1_nand_0] findITerm A] disconnect
  }
  spare_signal {
    # one input of a strip spare gate moved onto the net of st_error's port
    set input [[$block findInst spare_0_7_nand_0] findITerm A]
    $input disconnect
    $input connect [[$block findBTerm st_error] getNet]
  }
  spare_moved {
    # one strip spare gate moved a row north of its cluster
    set inst [$block findInst spare_0_7_nand_0]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr { $y + [[[lindex [$block getRows] 0] getSite] getHeight] }]
    $inst setPlacementStatus FIRM
  }
  channel_routes - detour - long_turn - off_track {
    # straight wires between the facing pins of every two-pin net between tiles, and from each pin of
    # tile column 0 west to the strip
    set strip_edge [expr { [[[$block findInst u_tile_0_0] getBBox] xMin] - ([[[$block findInst u_tile_0_1] getBBox] xMin] \
      - [[[$block findInst u_tile_0_0] getBBox] xMax]) }]
    foreach net [$block getNets] {
      set iterms [$net getITerms]
      set tile_pins {}
      foreach iterm $iterms {
        if { [[$iterm getInst] isBlock] } {
          lappend tile_pins $iterm
        }
      }
      if { [llength $iterms] == 2 && [llength $tile_pins] == 2 } {
        lassign [pin_centre [lindex $tile_pins 0]] layer x0 y0
        lassign [pin_centre [lindex $tile_pins 1]] layer x1 y1
        draw $net [list [list $layer [list $x0 $y0] [list $x1 $y1]]]
      } elseif { [llength $tile_pins] == 1 && [string match u_tile_*_0 [[[lindex $tile_pins 0] getInst] getName]]
                 && [[[lindex $tile_pins 0] getMTerm] getName] ni {mx_clk scan_en} } {
        lassign [pin_centre [lindex $tile_pins 0]] layer x0 y0
        if { $x0 < [[[[lindex $tile_pins 0] getInst] getBBox] xMin] + 1000 } {
          draw $net [list [list $layer [list $x0 $y0] [list [expr { $strip_edge - 1000 }] $y0]]]
        }
      }
    }
    if { $::env(BAD_KIND) eq "detour" } {
      # one net jogs 6 um north in its channel and back
      set net [[[$block findInst u_tile_1_1] findITerm {ab_out[7]}] getNet]
      lassign [pin_centre [[$block findInst u_tile_1_1] findITerm {ab_out[7]}]] layer x0 y0
      lassign [pin_centre [[$block findInst u_tile_1_2] findITerm {ab_in[7]}]] layer x1 y1
      set middle [expr { ($x0 + $x1) / 2 }]
      set north [expr { $y0 + [ord::microns_to_dbu 6.0] }]
      draw $net [list [list $layer [list $x0 $y0] [list $middle $y0]] [list M5 [list $middle $y0] [list $middle $north]] \
        [list $layer [list $middle $north] [list $x1 $north]]]
    }
    if { $::env(BAD_KIND) eq "long_turn" } {
      # the scan turn of row 2 runs 2 um east into the margin, 6 um south and back
      set tile [$block findInst u_tile_2_3]
      set net [[$tile findITerm scan_out_e] getNet]
      lassign [pin_centre [$tile findITerm scan_out_e]] layer_out x0 y0
      lassign [pin_centre [$tile findITerm scan_in_w]] layer_in x1 y1
      set east [expr { $x0 + [ord::microns_to_dbu 2.0] }]
      set south [expr { $y0 - [ord::microns_to_dbu 6.0] }]
      draw $net [list [list $layer_out [list $x0 $y0] [list $east $y0]] \
        [list M5 [list $east $y0] [list $east $south] [list $east $y1]] [list $layer_in [list $east $y1] [list $x1 $y1]]]
    }
    if { $::env(BAD_KIND) eq "off_track" } {
      # tile (2, 2) raised by 0.144 um, off the tracks of its east and west neighbours
      set tile [$block findInst u_tile_2_2]
      lassign [$tile getLocation] x y
      $tile setPlacementStatus PLACED
      $tile setLocation $x [expr { $y + [ord::microns_to_dbu 0.144] }]
    }
  }
}
write_def $::env(BAD_DEF)
puts "wrote $::env(BAD_DEF): $::env(BAD_KIND)"
