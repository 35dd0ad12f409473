set failures 0

proc fail { text } {
  global failures
  puts "FAIL $text"
  incr failures
}

proc pass { text } {
  puts "PASS $text"
}

proc give_up { text } {
  fail $text
  puts "l2_trial: the trial could not run"
  exit 1
}

proc um { dbu } {
  ord::dbu_to_microns $dbu
}

proc box_list { box } {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc touch { one other } {
  lassign $one x1 y1 x2 y2
  lassign $other ox1 oy1 ox2 oy2
  expr { $x1 <= $ox2 && $x2 >= $ox1 && $y1 <= $oy2 && $y2 >= $oy1 }
}

# kit and abstract
foreach name {L2_LEFS L2_BLOCK_LEF L2_TRACKS L2_OUT} {
  if { ![info exists ::env($name)] } {
    give_up "$name is not set"
  }
}
foreach file [concat $::env(L2_LEFS) $::env(L2_BLOCK_LEF) $::env(L2_TRACKS)] {
  if { ![file readable $file] } {
    give_up "$file is missing"
  }
}
set start [clock milliseconds]
foreach lef $::env(L2_LEFS) {
  read_lef $lef
}
set db [ord::get_db]
set libraries_before [llength [$db getLibs]]
if { [catch { read_lef $::env(L2_BLOCK_LEF) } message] || [llength [$db getLibs]] == $libraries_before } {
  give_up "the abstract $::env(L2_BLOCK_LEF) does not read: $message"
}
set master NULL
foreach candidate [[lindex [$db getLibs] end] getMasters] {
  if { [$candidate getType] eq "BLOCK" } {
    set master $candidate
  }
}
if { $master eq "NULL" } {
  give_up "the abstract holds no block"
}
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]

# die and block
# The margin is a whole number of held-track steps, so the block's held tracks are also the die's.
set held_offset [ord::microns_to_dbu 0.016]
set held_step [ord::microns_to_dbu 0.192]
set margin [expr { 12 * $held_step }]
set width [$master getWidth]
set height [$master getHeight]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip l2_trial]
set die [odb::Rect]
$die init 0 0 [expr { $width + 2 * $margin }] [expr { $height + 2 * $margin }]
$block setDieArea $die
set die_top [$die yMax]
set inst [odb::dbInst_create $block $master u_[$master getName]]
$inst setOrigin $margin $margin
$inst setPlacementStatus FIRM
source $::env(L2_TRACKS)

# one net per held track, south edge to north edge
set wire_width [$m7 getWidth]
set pin_length [expr { 4 * [$m7 getPitch] }]
set tracks [expr { ($width - $held_offset) / $held_step + 1 }]
set grid [$block findTrackGrid $m7]
set grid_x [expr { $grid eq "NULL" ? {} : [$grid getGridX] }]
set off_grid 0
for { set k 0 } { $k < $tracks } { incr k } {
  set x [expr { $margin + $held_offset + $k * $held_step }]
  if { [lsearch -exact -integer -sorted $grid_x $x] < 0 } {
    incr off_grid
  }
  set net [odb::dbNet_create $block l2_$k]
  foreach side {south north} y1 [list 0 [expr { $die_top - $pin_length }]] {
    set bterm [odb::dbBTerm_create $net l2_${k}_$side]
    $bterm setIoType [expr { $side eq "south" ? "INPUT" : "OUTPUT" }]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m7 [expr { $x - $wire_width / 2 }] $y1 [expr { $x + $wire_width / 2 }] \
      [expr { $y1 + $pin_length }]
    $bpin setPlacementStatus FIRM
  }
}
puts "l2_trial: die [um [$die dx]] x [um [$die dy]] um, block at ([um $margin], [um $margin]), $tracks nets"

# routing
# M6 is given only because the global router needs a horizontal layer. The abstract closes it over
# the block, M8 and M9 carry the chip's supply, and the rules below allow no wire off M7.
# Every held track carries a net, so each gcell column over the block is exactly full. With its
# capacity limit the global router then sends nets round the block through the margins and stops
# with overflow there, so it routes without one; the detailed router works on the exact shapes.
set_routing_layers -signal M6-M7
file delete $::env(L2_OUT)/drc.rpt
set grt_failed [catch { global_route -guide_file $::env(L2_OUT)/route.guide -infinite_cap -verbose } message]
if { $grt_failed } {
  puts "l2_trial: global route stopped: $message"
  set drt_failed 1
  set message "no detailed route after the global route stopped"
} else {
  set drt_failed [catch { detailed_route -output_drc $::env(L2_OUT)/drc.rpt -verbose 1 } message]
}
if { $drt_failed } {
  puts "l2_trial: detailed route stopped: $message"
}
set seconds [expr { ([clock milliseconds] - $start) / 1000.0 }]
write_def $::env(L2_OUT)/l2_trial.def

# wires by net: shapes off the held track, and whether the shapes join the two pins
set routed 0
set on_track 0
set connected 0
set strays 0
set shown 0
foreach net [$block getNets] {
  set pins {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [[$box getTechLayer] getName] [box_list $box]]
      }
    }
  }
  set wire [$net getWire]
  if { $wire eq "NULL" || [llength $pins] != 2 } {
    continue
  }
  incr routed
  set track_x [expr { ([lindex $pins 0 1 0] + [lindex $pins 0 1 2]) / 2 }]
  set shapes $pins
  set stray 0
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_itr begin $wire
  while { [$path_itr getNextPath $path] } {
    while { [$path_itr getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        set text "a via from [join $layers { to }]"
      } else {
        set layers [list [[$shape getTechLayer] getName]]
        set text [lindex $layers 0]
      }
      lappend shapes [list $layers $box]
      if { $layers ne "M7" || [lindex $box 0] != $track_x - $wire_width / 2 || [lindex $box 2] != $track_x + $wire_width / 2 } {
        incr stray
        if { [incr shown] <= 10 } {
          puts "l2_trial: [$net getName] has $text at x [um [lindex $box 0]] to [um [lindex $box 2]],\
            y [um [lindex $box 1]] to [um [lindex $box 3]] um, off its track at [um $track_x] um"
        }
      }
    }
  }
  if { $stray } {
    incr strays
  } else {
    incr on_track
  }

  # shapes that touch on a common layer are joined, starting from the first pin
  set reached [list 0]
  set queue [list 0]
  while { [llength $queue] } {
    set queue [lassign $queue index]
    lassign [lindex $shapes $index] layers box
    for { set other 0 } { $other < [llength $shapes] } { incr other } {
      lassign [lindex $shapes $other] other_layers other_box
      set common [llength [lmap layer $layers { if { $layer in $other_layers } { set layer } else { continue } }]]
      if { $other ni $reached && $common && [touch $box $other_box] } {
        lappend reached $other
        lappend queue $other
      }
    }
  }
  if { 1 in $reached } {
    incr connected
  }
}

set drc_count -1
if { !$drt_failed && [file readable $::env(L2_OUT)/drc.rpt] } {
  set in [open $::env(L2_OUT)/drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $in]]
  close $in
  set drc_count [expr { max($drc_count, [drt::detailed_route_num_drvs]) }]
}

# verdict
set nets [llength [$block getNets]]
puts "l2_trial: $nets nets, $routed routed, $on_track on their track, $connected connected, [expr { max($drc_count, 0) }]\
  router violations, [format %.1f $seconds] s"
if { $grid eq "NULL" || $off_grid } {
  fail "$off_grid of $tracks held tracks are not on the die's M7 track grid"
} else {
  pass "all $tracks held tracks lie on the die's M7 track grid"
}
if { $nets != $tracks || $routed != $nets } {
  fail "$routed of $tracks nets on held tracks routed"
} else {
  pass "all $tracks nets on held tracks routed"
}
if { $routed == 0 || $on_track != $nets } {
  fail "$on_track of $nets nets keep to their own held track on M7, $strays leave it"
} else {
  pass "all $nets nets keep to their own held track on M7"
}
if { $connected != $nets } {
  fail "[expr { $nets - $connected }] of $nets nets are open between their south and north pins"
} else {
  pass "every net joins its south and north pins"
}
if { $drc_count < 0 } {
  fail "no router DRC report: $message"
} elseif { $drc_count } {
  fail "$drc_count router DRC violations"
} else {
  pass "zero router DRC violations"
}

if { $failures } {
  puts "l2_trial: $failures checks failed"
  exit 1
}
puts "l2_trial: every rule holds"
