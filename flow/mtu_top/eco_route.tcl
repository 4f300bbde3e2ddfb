# mtu_top ECO: detailed route of the nets that the ECO sessions changed
#
# Every other net keeps its wires and patches, since no session that wrote
# this database extracted parasitics. The router routes the nets without
# wires along new guides. An incremental global route of those nets alone
# had not finished after 45 minutes on a trial with 11,677 of them (R3's
# route), so the global route runs over every net and stops after five
# rounds of congestion repair, where the kept wires crowd it. A kept wire
# that the first route cut on a pin at a gcell line is routed again as well.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
source [file join [file dirname [info script]] eco_common.tcl]
destroy_cut_pin_wires
set grid [[ord::get_db_block] getGCellGrid]
set grid_lines [list [$grid getGridX] [$grid getGridY]]

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "nets to route in detail: $unrouted"

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set grid [[ord::get_db_block] getGCellGrid]
if {[list [$grid getGridX] [$grid getGridY]] ne $grid_lines} {
  error "the ECO's global route moved the gcell grid that destroy_cut_pin_wires checked"
}

set_thread_count $::env(MTU_ECO_DRT_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter $::env(MTU_ECO_DRT_END_ITER) -verbose 1 -drc_report_iter_step 5

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
