# mtu_top after global routing: repair on the routes, timing and clock groups

source [file join [file dirname [info script]] clock_groups.tcl]

# Repair
# The stock repair of this stage is skipped (SKIP_INCREMENTAL_REPAIR) and
# done here instead, with setup bounded as after the tree, because the
# drains' paths that repair cannot close would hold it up for long.
set congestion $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement {*}$::env(MTU_DETAIL_PLACEMENT_ARGS)
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
repair_timing_helper -setup -max_iterations 400

# Hold is repaired after the tree only. On the global routes the repair
# re-routed after every buffer and took about 20 endpoints a minute against
# some 8,600, and on placement parasitics the detailed placement after it
# stopped with signal 11 in the global router's callback (run R1).
global_route -start_incremental
detailed_placement {*}$::env(MTU_DETAIL_PLACEMENT_ARGS)
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose

estimate_parasitics -global_routing
report_corner_timing $::env(REPORTS_DIR)/5_1_grt_timing.rpt
report_group_clocks $::env(REPORTS_DIR)/5_1_clock_groups.rpt
report_buffer_share $::env(REPORTS_DIR)/5_1_grt_buffers.rpt
