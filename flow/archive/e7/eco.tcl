# mtu_top ECO, first part: hold and slew repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
source [file join [file dirname [info script]] clock_groups.tcl]
source [file join [file dirname [info script]] extract.tcl]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(MTU_FLOW_SDC)

read_extracted 5_eco_start
report_corner_timing $::env(REPORTS_DIR)/5_eco_start_timing.rpt

# Cells before the repair, kept for the round's later sessions
source [file join [file dirname [info script]] eco_place.tcl]
write_start_masters $::env(RESULTS_DIR)/5_eco_start_masters.txt
set masters [read_start_masters $::env(RESULTS_DIR)/5_eco_start_masters.txt]

remove_fillers

# scan_clk0 port buffer
# The flow's port buffering skips clock inputs, and scan_clk0 reaches two
# clock muxes straight from its pin. A database that an earlier ECO round
# wrote has it already.
if {[$block findInst scan_clk0_port_buffer] eq "NULL"} {
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets scan_clk0] \
    -buffer_name scan_clk0_port_buffer -net_name scan_clk0_buffered
}

# Group clocks and clock-pin slew (eco_clocks.tcl)
# Early groups are delayed behind their clock muxes to meet the latest
# group's mean port-register arrival (design review DR-9), and clock pins
# whose slew at the slow corner exceeds 55 ps get a buffer of their own.
# Sign-off allows 60 ps at the typical corner, and on the long leaf wires
# that break it the slow corner's slew is about the typical one's (120.9 ps
# here against sign-off's 117.2 ps on R2). The constraints are read again
# afterwards, since the port budgets count from the registers' mean clock
# arrival, which the delays move. Both steps come ahead of the hold repair,
# which then sees the new arrivals. The first round (run E1) had neither.
# A round on a database whose chains an earlier round built trims them
# instead (MTU_ECO_CLOCKS = trim), on parasitics that now include the
# chains' own nets.
source [file join [file dirname [info script]] eco_clocks.tcl]
set clock_step balance
if {[info exists ::env(MTU_ECO_CLOCKS)] && $::env(MTU_ECO_CLOCKS) ne ""} {
  set clock_step $::env(MTU_ECO_CLOCKS)
}
if {$clock_step eq "balance"} {
  set balance_buffers [balance_group_clocks \
    [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] \
    [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] 12]
  puts "group clock delay buffers: [llength $balance_buffers]"
} elseif {$clock_step eq "trim"} {
  set trimmed [trim_group_clocks]
  puts "group clock delay buffers taken out: [llength $trimmed] ([join $trimmed {, }])"
} elseif {$clock_step eq "none"} {
  puts "group clocks left as they are"
} else {
  error "MTU_ECO_CLOCKS: unknown clock step '$clock_step'"
}
set slew_buffers [repair_clock_sink_slew 55 [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] 20]
puts "clock slew buffers: [llength $slew_buffers]"
read_sdc $::env(MTU_FLOW_SDC)
report_corner_timing $::env(REPORTS_DIR)/5_eco_clocks_timing.rpt

# Hold buffers of the earlier round on paths that miss setup
# (eco_unbuffer.tcl), for a round whose MTU_ECO_UNBUFFER names the earlier
# round's start masters. The repairs below then see those paths without
# them.
# With MTU_ECO_PROTECT = 1 as well, the nets on those paths are kept from
# the hold repair (setup_path_nets in eco_unbuffer.tcl).
set unbuffered_nets {}
set protected_nets {}
# MTU_ECO_PROTECT = 2 (round eco5) leaves each endpoint's own net free
# for the functional hold repair and has the test-mode sessions keep off
# the nets protected before the repairs as well; 1 is round eco4's
# recipe (every net of those paths, test-mode sessions off the 25 ps set
# alone).
set protect_level 0
if {[info exists ::env(MTU_ECO_PROTECT)] && $::env(MTU_ECO_PROTECT) ne ""} {
  set protect_level $::env(MTU_ECO_PROTECT)
  if {$protect_level ni {0 1 2}} {
    error "MTU_ECO_PROTECT: unknown level '$protect_level'"
  }
}
set protect [expr {$protect_level > 0}]
if {[info exists ::env(MTU_ECO_UNBUFFER)] && $::env(MTU_ECO_UNBUFFER) ne ""} {
  source [file join [file dirname [info script]] eco_unbuffer.tcl]
  if {$protect} {
    set protected_nets [setup_path_nets 10 20000]
  }
  set unbuffered_nets [unbuffer_setup_paths \
    [read_start_masters $::env(MTU_ECO_UNBUFFER)] 10 20000]
  report_corner_timing $::env(REPORTS_DIR)/5_eco_unbuffer_timing.rpt
} elseif {$protect} {
  error "MTU_ECO_PROTECT needs MTU_ECO_UNBUFFER"
}

# Slew, setup and hold
# The Liberty limits are looser than the specification's slew limit of
# 0.32 ns, so the repair aims 10% below that. The group delays cost setup
# on paths from groups 1 to 3 into group 0 and on inputs into group 0 (the
# first try of this round read -63.4 ps at the slow corner after them,
# against -31.3 ps before), so setup is repaired with a 5 ps margin before
# hold. The repairs see every corner at once. Nets that a repair changes
# lose their extracted parasitics until the next extraction.
set_max_transition 288 [current_design]
repair_design -verbose -slew_margin 0 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations 400 -verbose
report_corner_timing $::env(REPORTS_DIR)/5_eco_setup_timing.rpt
if {$protect} {
  set protected_nets [extend_protected $protected_nets $masters]
  if {$protect_level == 2} {
    set protected_nets [free_endpoint_nets $protected_nets]
  }
  protect_nets $protected_nets
}
repair_timing -hold -hold_margin 5 -verbose
if {$protect} {
  release_nets $protected_nets
}
report_corner_timing $::env(REPORTS_DIR)/5_eco_hold_timing.rpt

# Nets for the test-mode sessions to keep off
# A test-mode session reads that mode's constraints alone and so cannot
# see functional setup. With MTU_ECO_PROTECT = 1 the nets on the paths
# whose functional setup slack at the slow corner lies under 25 ps after
# the repairs above are written for those sessions (eco_test_hold.tcl),
# which mark them do-not-touch around their own hold repair. The margin
# is wider than the 10 ps above, since a test-mode hold buffer of about
# 10 ps on a path with less slack than that would miss setup again.
# With MTU_ECO_PROTECT = 2 the nets protected above, found on the routed
# extraction before the repairs, are written too: a net whose wires the
# round took out has no parasitics here and so looks faster than it is. In round eco4 (run E5)
# the wr_ready[0] trunk, after eco3's buffers had come off, looked 38 ps
# clear of setup here, was left out, took three of the shift session's
# hold buffers and missed setup by 77.5 ps after routing.
if {$protect} {
  set test_protected [dict create]
  set found [setup_path_nets 25 20000]
  if {$protect_level == 2} {
    set found [concat $protected_nets $found]
  }
  foreach name $found {
    dict set test_protected $name 1
  }
  puts "test-mode sessions keep off [dict size $test_protected] nets"
  write_net_names $::env(RESULTS_DIR)/5_eco_test_protected_nets.txt \
    [dict keys $test_protected]
}

# Placement of new and resized cells, and their nets' wires (eco_place.tcl)
# Hold in the test modes follows in sessions of its own
# (eco_test_hold.tcl), since each mode's constraints are read there alone.
destroy_changed_wires [place_changed_cells $masters]
orfs_write_db $::env(RESULTS_DIR)/5_eco_placed.odb
