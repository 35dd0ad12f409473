# tile clock pins off mx_clk
# The tree builder builds the strip's tree alone. The tiles get the H-tree of top_clock_tree.tcl
# behind it, and as macro sinks they would otherwise join the strip's tree.
set block [ord::get_db_block]
set clock_net [[$block findBTerm mx_clk] getNet]
set tile_pins 0
foreach iterm [$clock_net getITerms] {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    $iterm disconnect
    incr tile_pins
  }
}
if { $tile_pins == 0 } {
  error "clock: no tile clock pin on [$clock_net getName]"
}
puts "clock: $tile_pins tile clock pins wait for the H-tree"

source [file dirname [info script]]/top_scan_order.tcl
source [file dirname [info script]]/top_scan_enable.tcl
