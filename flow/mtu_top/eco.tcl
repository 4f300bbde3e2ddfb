# mtu_top ECO on the routed database: the last violations, one mode a session
#
# The functional session reads the routed database, and shift and capture
# read what the session before them wrote. Every net is first estimated from
# placement, and the routed parasitics are then read over it from the SPEF
# that eco_extract.tcl wrote, less the nets that an earlier session changed
# (spef_drop.py). A net that a repair changes is estimated again, so no net
# is timed as if it had no wires. Changed cells are legalized with the rest
# locked and their nets lose their wires, which the ECO's route
# (eco_route.tcl) puts back.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set mode $::env(MTU_ECO_MODE)
if {$mode eq "func"} {
  read_db $::env(RESULTS_DIR)/5_route.odb
} else {
  read_db $::env(RESULTS_DIR)/5_4_eco.odb
}
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] clock_groups.tcl]
source [file join [file dirname [info script]] protect.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set_dont_use $::env(DONT_USE_CELLS)
if {$mode eq "func"} {
  rename_instance_nets
}

set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $::env(MTU_FLOW_SDC)
} else {
  read_sdc constraints/mtu_top_$mode.sdc
}
set_propagated_clock [all_clocks]

# Parasitics
set spef [expr {$mode eq "func" ? "5_4_eco.spef" : "5_4_eco_kept.spef"}]
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$spef
}
report_corner_timing $::env(REPORTS_DIR)/5_4_eco_${mode}_start_timing.rpt

set changed_file $::env(RESULTS_DIR)/5_4_eco_changed_nets.txt
if {$mode eq "func"} {
  write_start_masters $::env(RESULTS_DIR)/5_4_eco_start_masters.txt
  close [open $changed_file w]
}
set masters [read_start_masters $::env(RESULTS_DIR)/5_4_eco_start_masters.txt]

remove_fillers

# Repair
# Functional slew goes first, then setup, then hold at both corners. The
# test modes repair hold alone and keep off the nets near functional setup
# that the functional session wrote, with the larger delay cells barred.
# Every session ends with a slew repair (repair_slew_after_hold), since the
# delay cells that a hold repair inserts, and the nets that they drive, are
# held to no slew limit by that repair.
#
# Sign-off times the top after the ECO's own route, from its own
# extraction, while the nets that a repair here changes are timed on
# placement estimates until that route draws them. Against the same
# layout's timing here, sign-off of the top of commit 4862bc5 read setup
# 25.6 ps worse (func, SS: -22.1 ps where this stage had ended at +3.5 ps
# on run R8), hold 5.4 ps worse (-0.3 ps SS against +5.1 ps) and slew up to
# 26% over the 0.32 ns limit (0.4024 ns at FF on scan_en and repeater
# inputs). The repairs therefore aim past the limits by margins that cover
# those gaps: setup 30 ps, hold 10 ps, slew 30% (224 ps) and capacitance 10%.
set eco_setup_margin 30
set eco_hold_margin 10
set eco_slew_margin 30
set eco_cap_margin 10

# Worst hold slack (ps) of the slow and fast corners
proc worst_hold_ps {} {
  set worst 1e30
  foreach corner {slow fast} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

# Slew repair after a hold repair
# The slew repair resizes or buffers the delay cells' nets, which moves hold,
# so where it leaves hold under the margin at either corner, hold is
# repaired again and slew after it, for at most three rounds. The last
# repair of the session is always the slew repair.
proc repair_slew_after_hold {hold_args} {
  for {set round 1} {$round <= 3} {incr round} {
    repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin -verbose
    set hold [worst_hold_ps]
    puts [format "slew repair after hold, round %d: hold worst %.1f ps, max slew violations %d" \
      $round $hold [sta::max_slew_violation_count]]
    if {$hold >= $::eco_hold_margin || $round == 3} {
      break
    }
    repair_timing -hold {*}$hold_args
  }
}

if {$mode eq "func"} {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -verbose
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_iterations 200 -verbose
  set hold_args [list -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -verbose]
  repair_timing -hold {*}$hold_args
  repair_slew_after_hold $hold_args
  write_net_names $::env(RESULTS_DIR)/5_4_eco_protected_nets.txt [setup_path_nets $::env(MTU_PROTECT_MARGIN) 50000]
} else {
  set protected [read_net_names $::env(RESULTS_DIR)/5_4_eco_protected_nets.txt]
  protect_nets $protected
  set_dont_use $::env(MTU_TEST_DONT_USE)
  set hold_args [list -hold_margin $eco_hold_margin -verbose]
  repair_timing -hold {*}$hold_args
  repair_slew_after_hold $hold_args
  release_nets $protected
}

# Timing and slew violations at the end of the repairs and again after the
# changed cells are legalized
proc report_eco_end {file when} {
  report_corner_timing $file.part
  set channel [open $file.part]
  set lines [read $channel]
  close $channel
  file delete $file.part
  set count [sta::max_slew_violation_count]
  puts "max slew violations $when: $count"
  set channel [open $file a]
  puts $channel "$when:\n$lines\nmax slew violations $count"
  close $channel
}
set report $::env(REPORTS_DIR)/5_4_eco_${mode}_timing.rpt
close [open $report w]
report_eco_end $report "after the repairs"
set changed [place_changed_cells $masters]
report_eco_end $report "after legalization"
destroy_changed_wires $changed $changed_file
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
