source [file dirname [info script]]/port_buffers.tcl
source [file dirname [info script]]/spare_cells.tcl
source [file dirname [info script]]/scan_stitch.tcl
