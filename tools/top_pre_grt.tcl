source [file dirname [info script]]/top_repair.tcl
source [file dirname [info script]]/../flow/top_pre_grt.tcl

# No clock wire of the top runs on M7. The flow's clock layers bind only the nets that reach no
# register or block, so every net of mx_clk's network gets its layers from laypnr's own command.
source [file dirname [info script]]/../flow/top_trees.tcl
set_net_routing -layers M2-M6 [lmap net [tree::clock_network] { $net getName }]
