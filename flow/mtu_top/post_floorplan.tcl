# mtu_top after the floorplan: scan flops swapped in

source [file join [file dirname [file dirname [info script]]] scripts scan_replace.tcl]
