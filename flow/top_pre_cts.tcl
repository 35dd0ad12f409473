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

# the strip's tree
# Buffers of drive 2 to 4 only, as in the tile: a leaf drives at most 64 clock pins within a strip
# 30 um wide, and the larger buffers' own power was most of the tree's. The skew limit and the
# slew aim at the register clock pins are the flow's settings.
source $::env(CLOCK_LIMITS_TCL)
set ::env(CTS_ARGS) [concat [list -buf_list {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L}] \
  [clock_tree_limits $::env(STRIP_CLOCK_SKEW_PS) $::env(STRIP_CLOCK_SLEW_PS)]]
puts "strip tree options: $::env(CTS_ARGS)"
