# mtu_top before the timing-driven placement: a first placement, the scan chains and the test control trees

# Until the chains are stitched, every scan flop's SI sits on one tie net, and
# until it is buffered, scan_en reaches every SE pin on one net. The resizer
# re-estimates both 34,000-pin nets after every change to a flop, which
# stalled the timing-driven placement, so both are gone before it starts.
set_dont_use $::env(DONT_USE_CELLS)

# Placement for the chain order
log_cmd global_placement -density [place_density_with_lb_addon]

# Scan chains
source [file join [file dirname [file dirname [info script]]] scripts scan_stitch.tcl]

# Test control trees
# buffer_ports skips inputs under case analysis, so scan_en and test_mode get
# their port buffers here. One repair pass with the case analysis lifted
# builds what is above the scan enable leaves, and test_mode's tree.
source [file join [file dirname [info script]] scan_enable_tree.tcl]
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port -buffer_name ${port}_port_buffer
}
scan_enable_leaves
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement
repair_design
foreach port {scan_en test_mode} {
  set_case_analysis 0 [get_ports $port]
}
