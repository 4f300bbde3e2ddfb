# mtu_top after global routing: group clocks, repair on the routes, reports

source [file join [file dirname [info script]] clock_groups.tcl]
source [file join [file dirname [info script]] group_balance.tcl]
source [file join [file dirname [info script]] protect.tcl]
set congestion $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
report_group_clocks $::env(REPORTS_DIR)/5_1_clock_groups_start.rpt

# Group clocks and clock-pin slew
# Groups are brought within a few ps of the latest behind their muxes, on
# the trunks' routed layers. Clock pins over 55 ps of slew at the slow
# corner get a buffer of their own: sign-off allows 60 ps at the typical
# corner, and on the long leaf wires that break it the slow corner's slew
# is about the typical one's (R2: 117.2 ps at a reset synchronizer). The
# constraints are read again afterwards, because the port budgets count
# from the registers' mean clock arrival.
global_route -start_incremental
set balance_buffers [balance_group_clocks \
  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] 12]
puts "group clock delay buffers: [llength $balance_buffers]"
set slew_buffers [repair_clock_sink_slew 55 [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] 20]
puts "clock slew buffers: [llength $slew_buffers]"
detailed_placement {*}$::env(MTU_DETAIL_PLACEMENT_ARGS)
global_route -end_incremental -congestion_report_file $congestion
read_sdc $::env(MTU_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_group_clocks $::env(REPORTS_DIR)/5_1_clock_groups_balanced.rpt

# Repair
# The stock repair of this stage is skipped (SKIP_INCREMENTAL_REPAIR) and
# done here. On global-route parasitics the repair routes each net that it
# changes before timing it again, so that no net is timed without wires.
# Setup takes a 5 ps margin towards sign-off's extraction and may swap cells
# to a lower threshold. Hold is repaired at both corners with the
# functional margin. The test modes follow in sessions of their own
# (test_hold.tcl), which keep off the nets within 25 ps of functional setup
# written here.
estimate_parasitics -global_routing
repair_design_helper
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations 400 -verbose
report_corner_timing $::env(REPORTS_DIR)/5_1_grt_setup_timing.rpt
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement {*}$::env(MTU_DETAIL_PLACEMENT_ARGS)
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose

estimate_parasitics -global_routing
write_net_names $::env(RESULTS_DIR)/grt_protected_nets.txt [setup_path_nets 25 20000]
report_corner_timing $::env(REPORTS_DIR)/5_1_grt_timing.rpt
report_group_clocks $::env(REPORTS_DIR)/5_1_clock_groups.rpt
report_buffer_share $::env(REPORTS_DIR)/5_1_grt_buffers.rpt
