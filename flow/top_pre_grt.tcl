# clock layers
# No clock wire of the top runs on M7, where every track beside a held one will carry an L2 wire.
set_routing_layers -clock M4-M6

# the repair on global routes takes the delay cells for hold too
source [file dirname [info script]]/hold_cells.tcl
