# mtu_top ECO, test-mode hold: one session for each mode in MTU_ECO_TEST_MODES
#
# In shift and capture the fabric domain runs on scan_clk0 through its mux,
# and its tree reached the AHB-Lite registers about 170 ps after the leaves
# of group 0's registers that feed them (run E2). The flow's constraints
# time those paths from core_clk and fabric_clk, whose entries differ, and
# sign-off found hold misses on them in both modes (up to 45.7 ps). Here the
# mode's own constraints are read alone, as sign-off reads them, on the
# database that the functional part of the round wrote, and its hold is
# repaired. Nets that an earlier session of the round changed have no wires
# and so no parasitics here; their delays are then on the short side, which
# errs towards more hold repair.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_eco_placed.odb
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] clock_groups.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] eco_place.tcl]
set_dont_use $::env(DONT_USE_CELLS)

set mode $::env(MTU_ECO_MODE)
set masters [read_start_masters $::env(RESULTS_DIR)/5_eco_start_masters.txt]
read_extracted 5_eco_${mode}
set ::clock_tree_built 1
read_sdc constraints/mtu_top_$mode.sdc
puts "mode $mode clocks: [lmap clock [all_clocks] {get_name $clock}]"
report_corner_timing $::env(REPORTS_DIR)/5_eco_${mode}_start_timing.rpt
# With MTU_ECO_PROTECT = 1 or 2, the nets that the functional session found on
# paths within 25 ps of missing setup (eco.tcl) stay free of this mode's
# hold buffers: this mode's constraints do not show their setup. A cell
# that the round added on such a net brings its other nets into the set
# (extend_protected).
set protect [expr {[info exists ::env(MTU_ECO_PROTECT)] && $::env(MTU_ECO_PROTECT) in {1 2}}]
set protected_nets {}
if {$protect} {
  source [file join [file dirname [info script]] eco_unbuffer.tcl]
  set protected_nets [extend_protected \
    [read_net_names $::env(RESULTS_DIR)/5_eco_test_protected_nets.txt] $masters]
  protect_nets $protected_nets
}
repair_timing -hold -hold_margin 5 -verbose
if {$protect} {
  release_nets $protected_nets
}
report_corner_timing $::env(REPORTS_DIR)/5_eco_${mode}_timing.rpt

destroy_changed_wires [place_changed_cells $masters]
orfs_write_db $::env(RESULTS_DIR)/5_eco_placed.odb
