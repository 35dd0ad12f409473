# register groups under each clock gate
# The tree builder gives every gated clock net a tree of its own below its gate, so the groups
# that the RTL's gates clock are the clusters of the lower levels. They are listed for the records.
set block [ord::get_db_block]
set gated 0
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set sinks [expr {[llength [$net getITerms]] - 1}]
  incr gates
  incr gated $sinks
  puts "clock gate [$inst getName]: $sinks registers"
}
puts "clock gates: $gates, gating $gated registers"

# tree cells
# Small buffers only. A tile is 63 um across and a leaf drives at most 64 clock pins, so
# no level needs a strong driver, and the internal power of the larger buffers was most of
# the tree's own power in release 1.1's tree.
set tree_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L}

# skew and slew
# The skew limit is the tile's share of the block's budget. The slew aim at the register
# clock pins is set at SS so that TT stays well under sign-off's clock slew limit, and it
# is what sizes the tree: a sharper edge takes more and larger buffers.
source $::env(CLOCK_LIMITS_TCL)
set ::env(CTS_ARGS) [concat [list -buf_list $tree_buffers] \
  [clock_tree_limits $::env(TILE_CLOCK_SKEW_PS) $::env(TILE_CLOCK_SLEW_PS)]]
puts "tree options: $::env(CTS_ARGS)"
