# Timing, area and Vt share of a placed database at one corner and mode
# env: ODB, SDC, CORNER (SS or FF), EXTRA_LIBS (optional, macros' views)

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}VT_$::env(CORNER)_*.lib*] {
    read_liberty $lib
  }
}
if {[info exists ::env(EXTRA_LIBS)]} {
  foreach lib $::env(EXTRA_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

puts "=== check_setup"
check_setup -verbose

puts "=== worst slack"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

puts "=== setup paths"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

puts "=== hold paths"
report_checks -path_delay min -group_path_count 5 -format end

# Area and Vt share, taps aside
set block [ord::get_db_block]
set cells 0
set area 0.0
set slvt 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]] || [$master isBlock]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[$master isSequential]} {
    incr flops
  }
}
puts [format "=== area: cells %d, cell area %.1f um2, SLVT %.1f%% of cells, sequential %d" \
  $cells $area [expr {100.0 * $slvt / $cells}] $flops]
