# mtu_top ECO, second part: routing of the repaired database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_placed.odb 5_eco_start.sdc
source [file join [file dirname [info script]] clock_groups.tcl]
source [file join [file dirname [info script]] extract.tcl]

set ::clock_tree_built 1
read_sdc $::env(MTU_FLOW_SDC)

# Global routing
# Only nets without wires are routed here. They meet the wires of the
# others in a few places, which the global router could not clear in 30
# rounds (1,605 gcells over), so it stops after five and leaves the rest to
# the detailed router. The incremental route of the same nets was still in
# maze routing after 40 minutes.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed routing
# Every net is routed again in detail, the untouched ones along the guides
# that their own global route left in the database. With the wires of the
# untouched nets kept (run E1), the router's first pass counted 1.56 million
# violations at a fifth of the die, against 6,710 in the base route, and
# held 48 GB; it was stopped.
set destroyed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "nets whose wires were taken out: $destroyed"
set_thread_count $::env(MTU_ECO_DRT_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter $::env(MTU_ECO_DRT_END_ITER) -verbose 1 -drc_report_iter_step 5

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Nets named as instances
# SPEF names a net's inner nodes NET:N, which the reader takes for pin N of
# the instance of the same name (STA-1652), so such a net gets a suffix.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "nets renamed: $renamed"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

read_extracted 5_eco_route
report_corner_timing $::env(REPORTS_DIR)/5_eco_route_timing.rpt
report_group_clocks $::env(REPORTS_DIR)/5_eco_clock_groups.rpt
report_buffer_share $::env(REPORTS_DIR)/5_eco_buffers.rpt
