# mtu_top repair in one mode, in a session of its own
#
# The functional session (func, at global route only) repairs slew, setup
# and hold on the flow's constraints. Setup takes a 5 ps margin towards
# sign-off's extraction and may swap cells to a lower threshold. It writes
# the nets within MTU_PROTECT_MARGIN of functional setup for the test modes.
#
# In shift and capture the group muxes pass the scan clocks and the fabric
# domain runs on scan_clk0, so the clock arrivals differ from the
# functional mode's, and the flow's constraints cannot show them. Each mode
# is read here alone, as sign-off reads it, after the stage's functional
# repair. That repair wrote the nets on paths near functional setup, which
# this mode cannot see. They stay free of its hold buffers, and the larger
# delay cells are barred (MTU_TEST_DONT_USE).
# On global-route parasitics the repair routes each net that it changes,
# so that no net is timed without wires.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(MTU_TEST_STAGE)
set mode $::env(MTU_TEST_MODE)
set odb [dict get {cts 4_1_cts.odb grt 5_1_grt.odb} $stage]
read_db $::env(RESULTS_DIR)/$odb
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
# Clock wires as the tree was built (pre_cts.tcl). With the platform's
# 51 ohm/um at the tree stage, R6's capture session read 9,892 hold misses,
# most from the tiles' out_data into the drains, that the tree's own timing
# did not have, and put 22,226 buffers on them.
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] clock_groups.tcl]
source [file join [file dirname [info script]] protect.tcl]
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $::env(MTU_FLOW_SDC)
} else {
  read_sdc constraints/mtu_top_$mode.sdc
}
set_propagated_clock [all_clocks]
puts "mode $mode clocks: [lmap clock [all_clocks] {get_name $clock}]"

if {$stage eq "grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_corner_timing $::env(REPORTS_DIR)/${stage}_${mode}_start_timing.rpt

if {$mode eq "func"} {
  report_group_clocks $::env(REPORTS_DIR)/5_1_clock_groups_balanced.rpt
  repair_design_helper
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations 400 -verbose
  report_corner_timing $::env(REPORTS_DIR)/${stage}_${mode}_setup_timing.rpt
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
} else {
  set protected [read_net_names $::env(RESULTS_DIR)/${stage}_protected_nets.txt]
  protect_nets $protected
  set_dont_use $::env(MTU_TEST_DONT_USE)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  release_nets $protected
}

if {$stage eq "grt"} {
  global_route -start_incremental
  detailed_placement {*}$::env(MTU_DETAIL_PLACEMENT_ARGS)
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_${mode}_hold.rpt
  estimate_parasitics -global_routing
} else {
  detailed_placement {*}$::env(MTU_DETAIL_PLACEMENT_ARGS)
  estimate_parasitics -placement
}
check_placement -verbose
report_corner_timing $::env(REPORTS_DIR)/${stage}_${mode}_timing.rpt
if {$mode eq "func"} {
  write_net_names $::env(RESULTS_DIR)/${stage}_protected_nets.txt [setup_path_nets $::env(MTU_PROTECT_MARGIN) 50000]
  report_group_clocks $::env(REPORTS_DIR)/5_1_clock_groups.rpt
  report_buffer_share $::env(REPORTS_DIR)/5_1_grt_buffers.rpt
}
orfs_write_db $::env(RESULTS_DIR)/$odb
