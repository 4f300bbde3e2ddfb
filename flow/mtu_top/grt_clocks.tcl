# mtu_top group clocks on the global routes, in a session of its own
#
# The groups' trunks take their real layers only at global route (R5: group
# 0's port registers 57 ps later than after the tree, the groups 72 ps
# apart). Early groups get delay buffers behind their muxes
# (group_balance.tcl) and clock pins over 55 ps of slew at the slow corner a
# buffer of their own, inside an incremental global route. The session
# writes the database without a further repair: a repair in the session
# that made these edits stopped with EST-0104 (R5's first try), so the
# functional repair follows in a session of its own.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] clock_groups.tcl]
source [file join [file dirname [info script]] group_balance.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(MTU_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Sign-off allows 60 ps of clock slew at the typical corner, and on the long
# leaf wires that break it the slow corner's slew is about the typical
# one's (R2: 117.2 ps at a reset synchronizer).
global_route -start_incremental
set balance_buffers [balance_group_clocks \
  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] 12]
puts "group clock delay buffers: [llength $balance_buffers]"
set slew_buffers [repair_clock_sink_slew 55 [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] 20]
puts "clock slew buffers: [llength $slew_buffers]"
detailed_placement {*}$::env(MTU_DETAIL_PLACEMENT_ARGS)
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_clocks.rpt
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
