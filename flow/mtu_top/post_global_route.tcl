# mtu_top after global routing: the groups' clocks on the routes

# The edits and repairs of this stage follow in sessions of their own
# (grt_clocks.tcl, test_hold.tcl), each on the database written here.
source [file join [file dirname [info script]] clock_groups.tcl]
estimate_parasitics -global_routing
report_group_clocks $::env(REPORTS_DIR)/5_1_clock_groups_start.rpt
