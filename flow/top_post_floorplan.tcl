source [file dirname [info script]]/held_tracks.tcl
source [file dirname [info script]]/scan_swap.tcl

# nets between two tiles
# These are straight wires across a channel, with no room for cells. Timing-driven placement had
# buffered two A/B bits of every tile whose output drive in the tile's view is weaker than the rest.
set tile_nets {}
foreach net [[ord::get_db_block] getNets] {
  set iterms [$net getITerms]
  if { [llength $iterms] != 2 || [llength [$net getBTerms]] } {
    continue
  }
  if { [[[[lindex $iterms 0] getInst] getMaster] isBlock] && [[[[lindex $iterms 1] getInst] getMaster] isBlock] } {
    lappend tile_nets [$net getName]
  }
}
set_dont_touch $tile_nets
puts "floorplan: [llength $tile_nets] nets between tiles kept free of cells"
