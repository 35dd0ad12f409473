# buffer trees of the top: mx_clk and scan_en
# The procs build buffers at planned places, which detailed placement then legalizes, and keep
# the names of what they built for set_dont_touch.
namespace eval tree {
  variable cells {}
  variable nets {}
}

# places an instance centred at x, y (dbu) on the nearest row, kept inside the row's ends
proc tree::place { inst x y } {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set left [expr { $x - $width / 2 }]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box dx] < $width } {
      continue
    }
    set row_left [expr { max([$box xMin], min($left, [$box xMax] - $width)) }]
    set distance [expr { abs(([$box yMin] + [$box yMax]) / 2 - $y) + abs($row_left - $left) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $row
      set best_left $row_left
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "tree: no row for [$inst getName]"
  }
  lassign [$best getOrigin] origin_x origin_y
  set site [[$best getSite] getWidth]
  $inst setOrient [$best getOrient]
  $inst setLocation [expr { $origin_x + (($best_left - $origin_x) / $site) * $site }] $origin_y
  $inst setPlacementStatus PLACED
}

# a buffer at x, y (microns) on net input; returns the net that it drives, of the input's kind
proc tree::buffer { name master_name x y input } {
  variable cells
  variable nets
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  tree::place $inst [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType [$input getSigType]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lappend cells $name
  lappend nets ${name}_net
  return $output
}

# Buffers over a sorted list of leaves {coordinate key} along one axis, the other coordinate fixed.
# Each half of the list hangs from its own node midway between its ends, down to single leaves.
# Returns {key net} for every leaf.
proc tree::split { name input leaves axis fixed master } {
  if { [llength $leaves] == 1 } {
    return [list [lindex $leaves 0 1] $input]
  }
  set half [expr { [llength $leaves] / 2 }]
  set result {}
  foreach part [list [lrange $leaves 0 [expr { $half - 1 }]] [lrange $leaves $half end]] index {0 1} {
    set middle [expr { ([lindex $part 0 0] + [lindex $part end 0]) / 2.0 }]
    set place [expr { $axis eq "x" ? [list $middle $fixed] : [list $fixed $middle] }]
    set net [tree::buffer ${name}_$index $master {*}$place $input]
    lappend result {*}[tree::split ${name}_$index $net $part $axis $fixed $master]
  }
  return $result
}

# An H-tree from net input to one pin of every tile. Its nodes stand midway between their branches:
# in y along the strip's east side down to a node at each horizontal channel, then in x along the
# channel, where the nodes of pairs fall at the crossings with the vertical channels, to a leaf in
# the channel under each tile's pin. The tiles block M1 to M6, so every wire runs in the strip or a
# channel. Names start with prefix.
proc tree::tiles { prefix input pin_name trunk_master leaf_master } {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set tile_rows {}
  set tile_columns {}
  set tile_xs {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] || ![regexp {^u_tile_([0-9]+)_([0-9]+)$} [$inst getName] -> row column] } {
      continue
    }
    set box [[$inst findITerm $pin_name] getBBox]
    dict set tile_rows $row [expr { [ord::dbu_to_microns [$box yMin]] - 2.5 * [ord::dbu_to_microns $row_height] }]
    dict lappend tile_columns $row [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] $inst]
    lappend tile_xs [lindex [$inst getLocation] 0]
    set tile_width [[$inst getMaster] getWidth]
  }
  set tile_xs [lsort -integer -unique $tile_xs]
  set channel [expr { [lindex $tile_xs 1] - [lindex $tile_xs 0] - $tile_width }]
  set strip_x [ord::dbu_to_microns [expr { [lindex $tile_xs 0] - $channel - [ord::microns_to_dbu 2.0] }]]

  set channels [lsort -real -index 0 [dict values [dict map {row y} $tile_rows { list $y $row }]]]
  set centre_y [expr { ([lindex $channels 0 0] + [lindex $channels end 0]) / 2.0 }]
  set centre_net [tree::buffer ${prefix}_rows $trunk_master $strip_x $centre_y $input]
  foreach {row net} [tree::split ${prefix}_rows $centre_net $channels y $strip_x $trunk_master] {
    set leaves [lsort -real -index 0 [dict get $tile_columns $row]]
    set y [dict get $tile_rows $row]
    set middle [expr { ([lindex $leaves 0 0] + [lindex $leaves end 0]) / 2.0 }]
    set row_net [tree::buffer ${prefix}_row_$row $trunk_master $middle $y $net]
    foreach {tile leaf_net} [tree::split ${prefix}_row_$row $row_net $leaves x $y $leaf_master] {
      [$tile findITerm $pin_name] connect $leaf_net
    }
  }
}

# Buffers over sink pins {x y iterm} (microns), driven from net input: the pins are halved about
# the median of their longer side, twice, and each quarter gets a buffer at its centre, down to
# quarters of at most size pins, which their buffer drives.
proc tree::quarters { name input sinks size master } {
  if { [llength $sinks] <= $size } {
    foreach sink $sinks {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $input
    }
    return
  }
  set parts {}
  foreach half [tree::halves $sinks] {
    lappend parts {*}[tree::halves $half]
  }
  foreach part $parts index {0 1 2 3} {
    set x [expr { [tcl::mathop::+ {*}[lmap sink $part { lindex $sink 0 }]] / [llength $part] }]
    set y [expr { [tcl::mathop::+ {*}[lmap sink $part { lindex $sink 1 }]] / [llength $part] }]
    set net [tree::buffer ${name}_$index $master $x $y $input]
    tree::quarters ${name}_$index $net $part $size $master
  }
}

proc tree::halves { sinks } {
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set index [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set sorted [lsort -real -index $index $sinks]
  set half [expr { [llength $sorted] / 2 }]
  list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]
}

# puts a buffer between the loads of a net and the net; returns the buffer's name
proc tree::delay { name master_name loads } {
  set input [[lindex $loads 0] getNet]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set output [tree::buffer $name $master_name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $input]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $name
}

# midway between the early and late arrival of mx_clk's rising edge at a pin, in a scene
proc tree::arrival { pin scene } {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if { ![regexp {\(mx_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    error "clock: no arrival of mx_clk at $pin"
  }
  expr { ($early + $late) / 2.0 }
}

proc tree::mean { values } {
  expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }
}

proc tree::tile_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend pins [$inst getName]/mx_clk
    }
  }
  return $pins
}

# a figure from the tile's timing view at one corner (key value lines)
proc tree::tile_figure { corner key } {
  set name TILE_FIGURES_[string toupper $corner]
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    return ""
  }
  set in [open $::env($name)]
  set text [read $in]
  close $in
  if { ![regexp -line "^$key\\s+(\\S+)" $text -> value] } {
    return ""
  }
  return $value
}

# clock pins of the top's own registers: no macro, no clock gate, whose output is a clock, and no
# spare flip-flop, which takes no clock edge in functional mode
proc tree::register_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]] || [string match spare_* [get_full_name $cell]] } {
      continue
    }
    lappend pins [get_full_name $pin]
  }
  return $pins
}

# clock figures at both corners: arrival at the tile clock pins and the strip's registers, the
# tile's own insertion from its view, and the skews that the specification budgets
proc tree::clock_figures { file } {
  set out [open $file w]
  set registers [tree::register_pins]
  foreach scene {slow fast} corner {ss ff} {
    set pins [lmap pin [tree::tile_pins] { tree::arrival $pin $scene }]
    set strip [lmap pin $registers { tree::arrival $pin $scene }]
    set insertion [tree::tile_figure $corner clock_insertion_ps]
    set tile_skew [tree::tile_figure $corner clock_skew_ps]
    if { $insertion eq "" } {
      set insertion 0.0
      set tile_skew 0.0
    }
    set pin_min [tcl::mathfunc::min {*}$pins]
    set pin_max [tcl::mathfunc::max {*}$pins]
    set strip_min [tcl::mathfunc::min {*}$strip]
    set strip_max [tcl::mathfunc::max {*}$strip]
    set array_min [expr { $pin_min + $insertion - $tile_skew / 2 }]
    set array_max [expr { $pin_max + $insertion + $tile_skew / 2 }]
    puts $out "corner $corner"
    puts $out [format "tile_pin_arrival_ps %.1f %.1f %.1f" $pin_min [tree::mean $pins] $pin_max]
    puts $out [format "tile_pin_skew_ps %.1f" [expr { $pin_max - $pin_min }]]
    puts $out [format "tile_insertion_ps %.1f" $insertion]
    puts $out [format "tile_skew_ps %.1f" $tile_skew]
    puts $out [format "strip_arrival_ps %.1f %.1f %.1f" $strip_min [tree::mean $strip] $strip_max]
    puts $out [format "strip_skew_ps %.1f" [expr { $strip_max - $strip_min }]]
    puts $out [format "strip_to_array_ps %.1f" [expr { [tree::mean $strip] - [tree::mean $pins] - $insertion }]]
    puts $out [format "total_skew_ps %.1f" [expr { max($strip_max, $array_max) - min($strip_min, $array_min) }]]
  }
  close $out
}

# every net of mx_clk's network, from the port through buffers, inverters and clock gates
proc tree::clock_network {} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [[$block findBTerm mx_clk] getNet]]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    if { [dict exists $found [$net getName]] } {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock] } {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [[$output getMTerm] getName] in {Y GCLK} && [$output getNet] ne "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  dict values $found
}
