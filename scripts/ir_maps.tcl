# Static IR drop of mtu_tile or mtu_top in one workload (openroad)

# scripts/ir_maps.py sets the IR_* variables read below. IR_WORKLOAD is
# functional or shift; the functional workload takes its activity from the
# SAIF of the bench's workload run (IR_SAIF), and the top takes each tile's
# power in the same workload from the tile's own run (IR_TILE_MW).

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "$name is not set"
}

proc input_file {label path} {
  set path [file normalize $path]
  if {![file readable $path] || [file isdirectory $path]} { error "$label: no readable file $path" }
  return $path
}

if {[catch {

set root [file normalize [setting IR_ROOT]]
set odb [input_file database [setting IR_ODB]]
set out [file normalize [setting IR_OUT]]
set workload [setting IR_WORKLOAD]
if {$workload ni {functional shift}} { error "unknown workload $workload" }
file mkdir $out
set supply 0.7
set scale 1.25

read_db $odb
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
if {$level ni {mtu_tile mtu_top}} { error "the database holds $level, not mtu_tile or mtu_top" }
set die [$block getDieArea]
puts "IR level $level workload $workload database $odb"
puts [format "IR die %.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]]

# The specification shares the 2.4% left at the workload's own power (3% at
# 1.25 times) as 2.0% for the top and 0.4% for the tile.
set budget [dict get {mtu_top 2.0 mtu_tile 0.4} $level]

# Macro outlines and orientations, for the maps
set stream [open $out/macros.txt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $stream [format "%s %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
}
close $stream

# Liberty, typical corner
suppress_message STA 1212
set library_folder [setting FLOW_HOME]/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                  OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty [input_file Liberty $library_folder/asap7sc7p5t_$name]
  }
}
if {$level eq "mtu_top"} {
  read_liberty [input_file Liberty $library_folder/fakeregfile_128x64.lib]
  read_liberty [input_file "tile Liberty" [setting IR_TILE_LIB]]
}

# Constraints and parasitics
cd $root
set mode [dict get {functional func shift shift} $workload]
read_sdc [input_file SDC constraints/${level}_${mode}.sdc]
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
  read_spef [input_file SPEF $::env(IR_SPEF)]
  puts "IR parasitics from $::env(IR_SPEF)"
} else {
  # Only the platform's wire RC is taken, because its per-layer figures would
  # also replace the grid resistances that the drop analysis reads from the
  # database.
  set stream [open [setting FLOW_HOME]/platforms/asap7/setRC.tcl]
  foreach line [split [read $stream] "\n"] {
    if {[string match "set_wire_rc *" $line]} { eval $line }
  }
  close $stream
  estimate_parasitics -placement
  puts "IR parasitics estimated from placement"
}

if {$workload eq "functional"} {
  # Functional activity
  # The SAIF holds each net's toggle count and high time over the workload
  # window of the gate-level bench, on the pin that drives the net or on the
  # input port, and the loads take the activity of their driver.
  set saif [input_file SAIF [setting IR_SAIF]]
  set expected [setting IR_SAIF_PINS]
  read_saif -scope [setting IR_SAIF_SCOPE] $saif
  report_activity_annotation > $out/annotation.rpt
  set stream [open $out/annotation.rpt]
  set annotation [read $stream]
  close $stream
  # The report leaves out the saif line when nothing was annotated
  if {![regexp -line {^unannotated\s+\d+} $annotation]} { error "no annotation counts in $out/annotation.rpt" }
  if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated]} { set annotated 0 }
  puts [format "IR activity: %d of the %d pins in %s annotated, the other pins propagated" $annotated $expected [file tail $saif]]
  if {$annotated < 0.99 * $expected} { error "the SAIF annotates only $annotated of its $expected pins" }
} else {
  # Shift activity
  # Random chain data toggles every register output with probability one half
  # per 5 ns shift cycle, scan_in alike, and the logic behind the flops takes its
  # activity propagated from those outputs. The tester holds the other inputs.
  # Clock gates are open in shift (SE is 1), so their outputs get the full clock
  # activity, where OpenSTA would scale it by ENA. The staggered phases spread
  # the current in time, which static drop does not see.
  set period_ps 5000.0
  set shift_density [expr {0.5 / $period_ps}]
  set clock_density [expr {2.0 / $period_ps}]
  set_power_activity -input -density 1e-12 -duty 0.0
  set_power_activity -input_ports [get_ports scan_in*] -density $shift_density -duty 0.5
  set registers [all_registers -output_pins]
  set_power_activity -pins $registers -density $shift_density -duty 0.5
  set gates [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICGx*"] -filter "direction == output"]
  if {[llength $gates]} { set_power_activity -pins $gates -density $clock_density -duty 0.5 }
  puts "IR activity: [llength $registers] register outputs at $shift_density per ps, [llength $gates] clock gate outputs at $clock_density per ps"
}

# Cell power
set scene [sta::cmd_scene]
report_power > $out/power.rpt
lassign [lrange [sta::design_power $scene] 0 3] internal switching leakage cells_w
puts [format "IR cell power %.3f mW (internal %.3f, switching %.3f, leakage %.3f)" \
  [expr {$cells_w * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]

# Macro power
# The analysis adds the power set here to what the Liberty views give. Each
# SRAM takes the specification's 1.5 mW on top of its Liberty power, and each
# tile, whose view has no power, the power of its own run in this workload.
set macros_w 0.0
if {$level eq "mtu_top"} {
  set tile_w [expr {[setting IR_TILE_MW] * 1e-3}]
  set sram_w [expr {[setting IR_SRAM_MW 1.5] * 1e-3}]
  set counts {mtu_tile 0 fakeregfile_128x64 0}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "mtu_tile"} { set power $tile_w } elseif {$master eq "fakeregfile_128x64"} { set power $sram_w } else continue
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    dict incr counts $master
    set macros_w [expr {$macros_w + $power}]
  }
  if {[dict get $counts mtu_tile] != 8 || [dict get $counts fakeregfile_128x64] != 32} {
    error "expected 8 tiles and 32 SRAMs, found $counts"
  }
  set sram_liberty_w 0.0
  foreach cell [get_cells -filter "ref_name == fakeregfile_128x64"] {
    set sram_liberty_w [expr {$sram_liberty_w + [lindex [sta::instance_power $cell $scene] 3]}]
  }
  puts [format "IR macro power %.3f mW (8 tiles at %.3f mW, 32 SRAMs at %.3f mW besides their Liberty power of %.3f mW each)" \
    [expr {$macros_w * 1e3}] [expr {$tile_w * 1e3}] [expr {$sram_w * 1e3}] [expr {$sram_liberty_w / 32 * 1e3}]]
}
set total_w [expr {$cells_w + $macros_w}]
puts [format "IR total power %.3f mW" [expr {$total_w * 1e3}]]

# Grid resistance
# M8 and M9 have no resistance in the technology LEF, which stops the analysis
# (PSM-0021). Both take 0.01 per um, the figure that signoff's own analysis uses.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Feed points
# The top is fed by its bumps, each as its footprint on the M9 straps of its
# net. The tile is fed where the top's M7 straps cross its M6 straps and land
# on them. Those cross every 10.8 um for each net, at a phase that depends on
# where the tile sits, so the feed points go at that pitch from half a pitch in.
# IR_KEEP_FEEDS above 1 keeps only every Nth point, for the self-test.
set keep [setting IR_KEEP_FEEDS 1]
set feeds {VDD {} VSS {}}
if {$level eq "mtu_top"} {
  set stream [open [input_file "bump sources" [setting IR_SOURCES]]]
  set net ""
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^sources\.(\w+) = \[} $line -> net]} continue
    if {[regexp {^\s*\["(\w+)", ([-0-9.]+), ([-0-9.]+)\],} $line -> layer x y]} {
      if {$net ni {VDD VSS} || $layer ne "M9"} { error "unexpected feed point: $line" }
      dict lappend feeds $net [list $x $y 1.0]
    }
  }
  close $stream
} else {
  set pitch [setting IR_FEED_PITCH 10.8]
  foreach net {VDD VSS} {
    foreach pin [[$block findBTerm $net] getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} continue
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        for {set x [expr {[$box xMin] / double($dbu) + $pitch / 2}]} {$x < [$box xMax] / double($dbu)} {set x [expr {$x + $pitch}]} {
          dict lappend feeds $net [list $x $y 0.2]
        }
      }
    }
  }
}

# Drop analysis
set figures {}
foreach net {VDD VSS} {
  set points [dict get $feeds $net]
  set count 0
  if {$keep > 1} { set points [lmap point $points { if {[incr count] % $keep} continue; set point }] }
  if {![llength $points]} { error "no feed points for $net" }
  set source_file $out/$net.vsrc
  set stream [open $source_file w]
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  foreach point $points {
    lassign $point x y size
    puts $stream [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
  }
  close $stream
  puts "IR $net [llength $points] feed points"

  analyze_power_grid -net $net -vsrc $source_file -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.txt

  # Worst instance
  set stream [open $out/$net.voltage.csv]
  gets $stream
  set worst 0.0
  set where ""
  set instances 0
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set drop [expr {$net eq "VDD" ? $supply - [lindex $fields end] : [lindex $fields end]}]
    if {$drop > $worst} {
      set worst $drop
      set where [format "%s (%s, %s)" [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
    }
    incr instances
  }
  close $stream
  if {$instances < 1000} { error "$net.voltage.csv holds only $instances instances" }
  dict set figures $net [list $worst $where]
}

# Verdict
# Static drop is linear in the current, so the drop at 1.25 times the power
# is 1.25 times the one computed here, and the budget scales with it.
set failures {}
dict for {net figure} $figures {
  lassign $figure worst where
  set percent [expr {100.0 * $worst / $supply}]
  puts [format "IR %s worst_drop_mv %.2f pct %.3f at_%.2fx_pct %.3f budget_pct %.2f (%.2f at %.2fx) at %s" \
    $net [expr {$worst * 1e3}] $percent $scale [expr {$percent * $scale}] $budget [expr {$budget * $scale}] $scale $where]
  if {$percent > $budget} { lappend failures [format "%s %.3f%% over %.2f%%" $net $percent $budget] }
}
if {[llength $failures]} {
  puts "IR RESULT FAIL [join $failures {, }]"
  exit 1
}
puts "IR RESULT PASS"

} message]} {
  puts "IR ERROR $message"
  puts "IR RESULT FAIL"
  exit 1
}
exit 0
