# mtu_tile after global placement: scan chains stitched by location

source [file join [file dirname [file dirname [info script]]] scripts scan_stitch.tcl]
