# Before the first repair: scan chains, then the port cells
source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/port_cells.tcl
