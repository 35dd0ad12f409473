# scan enable tree
# The placement's repair strings scan_en through some 30 buffers across the die, so the tree is
# built again: from a root beside the port, an H-tree like the clock's to the tile pins, and
# quarters of the strip's scan flip-flops and clock gates down to leaves of at most 24 pins.
source [file dirname [info script]]/top_trees.tcl

set block [ord::get_db_block]
set port [$block findBTerm scan_en]
set port_net [$port getNet]

# the repair's buffers out, their loads onto the port's net
set buffers {}
set sinks {}
set queue [list $port_net]
while { [llength $queue] } {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      lappend buffers $inst
      lappend queue [[$inst findITerm Y] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
foreach inst $buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach iterm $sinks {
  $iterm connect $port_net
}

# root, tile pins and strip
set port_box [$port getBBox]
set port_y [ord::dbu_to_microns [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]]
set root_net [tree::buffer scan_enable_root BUFx16f_ASAP7_75t_L 1.0 $port_y $port_net]
tree::tiles scan_enable $root_net scan_en BUFx12f_ASAP7_75t_L BUFx4_ASAP7_75t_L
set strip_sinks {}
foreach iterm [$port_net getITerms] {
  if { [$iterm isInputSignal] && [[$iterm getInst] getName] ne "scan_enable_root" } {
    lassign [$iterm getAvgXY] found x y
    lappend strip_sinks [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
  }
}
tree::quarters scan_enable_strip $root_net $strip_sinks 24 BUFx12f_ASAP7_75t_L
global_connect
detailed_placement
set_dont_touch [concat $tree::cells $tree::nets]
puts "scan enable: [llength $buffers] buffers of the repair replaced by [llength $tree::cells], to [llength $sinks] pins"
