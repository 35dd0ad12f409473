source [file dirname [info script]]/held_tracks.tcl
source [file dirname [info script]]/scan_swap.tcl
