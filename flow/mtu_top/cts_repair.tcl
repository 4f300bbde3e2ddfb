# mtu_top after the clock tree: constraints against the tree and repair

# Sourced at the end of the hook after the tree, and on its own to resume
# from the balanced tree (4_1_cts_tree.odb).
source [file join [file dirname [info script]] clock_groups.tcl]
source [file join [file dirname [info script]] protect.tcl]

# Constraints against the built tree
# The flow's own constraints time the shift paths as well: see the SDC.
set ::clock_tree_built 1
read_sdc $::env(MTU_FLOW_SDC)

# Repair
# Setup goes first, with a bound on its iterations. The drains' write data
# and clock gate enables miss by about 240 ps at the slow corner (the tiles'
# out_valid through each drain's select fan-out, and wr_ready into the gate
# enables), which the repair cannot close: 400 iterations took 8 minutes
# and gained 7 ps. Hold follows, on every endpoint. Hold in shift and
# capture follows in sessions of their own (test_hold.tcl), which keep off
# the nets near functional setup written here.
estimate_parasitics -placement
repair_timing_helper -setup -max_iterations 100
repair_timing_helper -hold

detailed_placement {*}$::env(MTU_DETAIL_PLACEMENT_ARGS)
check_placement -verbose
estimate_parasitics -placement
write_net_names $::env(RESULTS_DIR)/cts_protected_nets.txt [setup_path_nets $::env(MTU_PROTECT_MARGIN) 50000]
report_corner_timing $::env(REPORTS_DIR)/4_cts_timing.rpt
report_group_clocks $::env(REPORTS_DIR)/4_clock_groups.rpt
report_buffer_share $::env(REPORTS_DIR)/4_buffers.rpt
