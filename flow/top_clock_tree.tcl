# top clock tree
# mx_clk runs from its port through clock_root to an H-tree over the tile clock pins, and to the
# strip's own tree, which the tree builder made with the tiles left out.
source [file dirname [info script]]/top_trees.tcl

set block [ord::get_db_block]
set port [$block findBTerm mx_clk]
set port_net [$port getNet]
$port_net setSigType CLOCK
set strip_loads [$port_net getITerms]
if { [llength $strip_loads] == 0 } {
  error "clock: mx_clk drives no tree of the strip"
}

# root beside the port, feeding the strip's tree and the H-tree
set port_box [$port getBBox]
set port_y [ord::dbu_to_microns [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]]
set root_net [tree::buffer clock_root BUFx16f_ASAP7_75t_L 1.0 $port_y $port_net]
foreach iterm $strip_loads {
  $iterm disconnect
  $iterm connect $root_net
}
tree::tiles clock $root_net mx_clk BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
global_connect
puts "clock: H-tree of [llength $tree::cells] buffers to [llength [tree::tile_pins]] tile clock pins"

# the strip's branch
# The strip's registers are matched to the tiles' registers, that is the mean arrival at the tile
# clock pins plus the tile's own insertion delay from its timing view. The H-tree's delay is mostly
# wire and the strip's mostly cells, so the gap between them changes from the slow corner to the
# fast one; the match takes the mean of the two corners' gaps. Buffers go in front of the strip's
# tree, or of the H-tree if the strip comes late, one at a time, until the gap is within half a
# buffer's delay. The strip's mean moves with the arrival at the root of its tree, so only that pin
# is timed again. Setup repair resizes the strip's clock gates, which moved the strip 13 ps later
# at SS in one build, so the match runs again after it (flow/top_post_cts.tcl).
namespace eval tree {
  variable array_head clock_rows
  variable inserted 0
}

proc tree::match_strip { strip_root registers } {
  variable array_head
  variable inserted
  set block [ord::get_db_block]
  foreach scene {slow fast} corner {ss ff} {
    set insertion($scene) [tree::tile_figure $corner clock_insertion_ps]
    if { $insertion($scene) eq "" } {
      puts "clock: the tile's view gives no insertion delay at $corner; the strip is matched to the tile clock pins"
      set insertion($scene) 0.0
    }
    set strip_offset($scene) [expr { [tree::mean [lmap pin $registers { tree::arrival $pin $scene }]] \
      - [tree::arrival $strip_root $scene] }]
  }
  set step 10.0
  set added 0
  for { set round 0 } { $round < 40 } { incr round } {
    foreach scene {slow fast} {
      set pin_mean($scene) [tree::mean [lmap pin [tree::tile_pins] { tree::arrival $pin $scene }]]
      set strip_mean($scene) [expr { [tree::arrival $strip_root $scene] + $strip_offset($scene) }]
      set corner_gap($scene) [expr { $pin_mean($scene) + $insertion($scene) - $strip_mean($scene) }]
    }
    set gap [expr { ($corner_gap(slow) + $corner_gap(fast)) / 2 }]
    if { $round > 0 && abs($gap - $last_gap) > 1.0 } {
      set step [expr { abs($gap - $last_gap) }]
    }
    if { abs($gap) <= $step / 2 } {
      break
    }
    set last_gap $gap
    if { $gap > 0 } {
      set loads {}
      foreach iterm [[$block findNet clock_root_net] getITerms] {
        if { [$iterm isInputSignal] && [[$iterm getInst] getName] ne $array_head } {
          lappend loads $iterm
        }
      }
      tree::delay clock_strip_delay_$inserted BUFx4_ASAP7_75t_L $loads
    } else {
      set array_head [tree::delay clock_array_delay_$inserted BUFx4_ASAP7_75t_L \
        [list [[$block findInst $array_head] findITerm A]]]
    }
    incr inserted
    incr added
    estimate_parasitics -placement
  }
  foreach scene {slow fast} {
    puts [format "clock: %d delay buffers added; at the %s corner strip mean %.1f ps, tile pins %.1f ps, tile insertion %.1f ps" \
      $added $scene $strip_mean($scene) $pin_mean($scene) $insertion($scene)]
  }
  return $added
}

set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set first_load [lindex $strip_loads 0]
set strip_root [[$first_load getInst] getName]/[[$first_load getMTerm] getName]
set registers [tree::register_pins]
tree::match_strip $strip_root $registers

# legal places, and no later step to rebuild the tree
detailed_placement
foreach name $tree::cells {
  [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [concat $tree::cells $tree::nets]
