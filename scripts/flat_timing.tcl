# Flat timing of mtu_top with the eight tiles expanded from their own netlist (sta)

# scripts/flat_timing.py sets the FLAT_* variables read below, one run for
# each mode and corner.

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

# Output of a command, as text
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} { append text "\nError: $message" }
  return $text
}

# Any warning or error of the command fails the run
proc quietly {label script} {
  set text [captured [list uplevel 1 $script]]
  set bad {}
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error)} $line]} { lappend bad $line }
  }
  if {[llength $bad]} {
    puts [join [lrange $bad 0 19] "\n"]
    error "$label: [llength $bad] warnings or errors"
  }
  return $text
}

proc ps {seconds} { return [format %.1f [sta::time_sta_ui $seconds]] }

if {[catch {

set root [file normalize [setting FLAT_ROOT]]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set clocks [setting FLAT_CLOCKS propagated]
set path_count [setting FLAT_PATHS 10]
if {$mode ni {func shift capture}} { error "FLAT_MODE must be func, shift or capture, not $mode" }
if {$clocks ni {propagated ideal}} { error "FLAT_CLOCKS must be propagated or ideal, not $clocks" }
set process [dict get {slow SS fast FF} $corner]
set out [file normalize [setting FLAT_OUT]]
file mkdir $out

set top_netlist [input_file "top netlist" [setting FLAT_TOP_NETLIST]]
set tile_netlist [input_file "tile netlist" [setting FLAT_TILE_NETLIST]]
set top_spef [input_file "top SPEF" [setting FLAT_TOP_SPEF]]
set tile_spef [input_file "tile SPEF" [setting FLAT_TILE_SPEF]]
set sdc [input_file SDC [setting FLAT_SDC $root/constraints/mtu_top_$mode.sdc]]
puts "FLAT inputs mode $mode corner $corner ($process) clocks $clocks"
foreach path [list $top_netlist $tile_netlist $top_spef $tile_spef $sdc] { puts "FLAT input $path" }

# Liberty
# The ICG arcs carry the condition "(ENA) + (!ENA * SE)", under which OpenSTA
# passes no clock edge where case analysis holds ENA or SE at 1, and every
# register behind the gate goes untimed. We read a copy of each sequential
# library without that condition, written into the report folder.
set library_folder [setting FLOW_HOME]/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                  OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
    lappend libraries [input_file Liberty $library_folder/asap7sc7p5t_$name]
  }
  set sequential [input_file Liberty $library_folder/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib]
  set stream [open $sequential]
  set text [read $stream]
  close $stream
  set removed [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
  if {!$removed} { error "found no ICG arc condition in $sequential" }
  set copy $out/[file tail $sequential]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  lappend libraries $copy
}
lappend libraries [input_file Liberty $library_folder/fakeregfile_128x64.lib]
sta::suppress_msg 1212
foreach library $libraries { read_liberty $library }

# Netlists
# Black boxes are refused, so a tile module that is missing or named apart
# from the top's instances stops the link.
quietly "read netlists" {
  read_verilog $top_netlist
  read_verilog $tile_netlist
}
quietly "link" { link_design -no_black_boxes mtu_top }

set tiles [get_cells -filter "ref_name == mtu_tile" *]
if {[llength $tiles] != 8} { error "found [llength $tiles] mtu_tile instances at the top, expected 8" }
set hierarchical 0
foreach tile $tiles { incr hierarchical [get_property $tile is_hierarchical] }
if {$hierarchical != 8} { error "only $hierarchical of the 8 tiles were linked from the tile netlist" }
puts "FLAT linked [sta::network_leaf_instance_count] leaf instances, tiles [lsort [lmap tile $tiles {get_full_name $tile}]]"

# Parasitics
quietly "top SPEF" { read_spef $top_spef }
foreach tile $tiles {
  set name [get_full_name $tile]
  quietly "tile SPEF on $name" { read_spef -path $name $tile_spef }
}

# Constraints
# The SRAM has only a typical view, so its cells get a 10% derate. The SDC
# sets the same figure, and this keeps it should the SDC lose it.
set sram [get_lib_cells */fakeregfile_128x64]
if {![llength $sram]} { error "fakeregfile_128x64 is not in the Liberty read" }
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram
if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
cd $root
quietly "SDC" { read_sdc $sdc }
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Annotation and coverage
# Input ports that nothing reads (unused AHB-Lite address and control bits)
# are listed as drivers without parasitics, so they are left out of the count.
set annotation [quietly "annotation" { report_parasitic_annotation -report_unannotated }]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> listed names partial]} {
  error "could not read the annotation report"
}
set unannotated {}
set floating 0
foreach name [split [string trim $names] "\n"] {
  set name [string trim $name]
  if {$name eq ""} continue
  if {[llength [get_ports -quiet $name]]} {
    set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
  } else {
    set loads [expr {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name]]]] - 1}]
  }
  if {$loads > 0} { lappend unannotated $name } else { incr floating }
}
if {[llength $unannotated] + $floating != $listed} { error "read [expr {[llength $unannotated] + $floating}] of $listed unannotated drivers" }
puts "FLAT unannotated drivers without loads $floating"
foreach name [lrange $unannotated 0 19] { puts "  $name" }
set unannotated [expr {[llength $unannotated] + $partial}]
set unclocked [captured { check_setup -verbose -no_clock -unconstrained_endpoints }]
set unclocked [lsearch -all -inline -regexp [split $unclocked "\n"] {\S}]
puts "FLAT unannotated drivers $unannotated"
puts "FLAT check_setup findings [llength $unclocked]"
foreach line [lrange $unclocked 0 19] { puts "  $line" }

# Slack at the tiles' pins
# A tile pin is hierarchical and has no timing node of its own. Every path
# through a tile's input pin reaches a leaf input inside the tile on that
# pin's net, and every path through an output pin a leaf input outside the
# tile, so the least slack over those leaf pins is the worst slack of any
# path through the tiles' pins. The slacks are those that the timing update
# left, and no path search of its own is needed: a search -through every
# tile pin ran for more than 52 minutes in shift at SS (run E4). Pins on
# the clock network are left out, since a tile's clock pins carry no data.
proc boundary_leaf_pins {tiles} {
  set leaves {}
  foreach tile $tiles {
    set prefix "[get_full_name $tile]/"
    set length [string length $prefix]
    foreach pin [get_pins -of_objects $tile] {
      set direction [get_property $pin direction]
      if {$direction ni {input output}} { error "tile pin [get_full_name $pin] has direction $direction" }
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        set leaf [$connected next]
        if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne "input"} continue
        set inside [string equal -length $length $prefix [get_full_name $leaf]]
        if {($direction eq "input") == $inside} {
          lappend leaves [list $leaf [get_full_name $pin]]
        }
      }
      $connected finish
    }
  }
  if {![llength $leaves]} { error "found no leaf pins behind the tiles' pins" }
  return $leaves
}

# The least slack (ps) over the leaf pins for max or min, with the 20 worst
# pins written to a report; "none" where no leaf pin is timed.
proc boundary_slack {leaves side file} {
  set rows {}
  set untimed 0
  set clock_pins 0
  foreach pair $leaves {
    lassign $pair leaf tile_pin
    if {[llength [get_property $leaf clocks]]} { incr clock_pins; continue }
    set slack [get_property $leaf slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      lappend rows [list $slack [get_full_name $leaf] $tile_pin]
    } elseif {[string match -nocase *inf* $slack] || ([string is double -strict $slack] && abs($slack) >= 1e20)} {
      incr untimed
    } else {
      error "unparsed slack '$slack' at [get_full_name $leaf]"
    }
  }
  set rows [lsort -real -index 0 $rows]
  set stream [open $file w]
  puts $stream "Slack ($side) at the leaf pins behind the tiles' pins: [llength $rows] timed, $untimed untimed, $clock_pins on the clock network"
  puts $stream [format "%10s  %-60s  %s" slack_ps leaf_pin tile_pin]
  foreach row [lrange $rows 0 19] {
    puts $stream [format "%10.1f  %-60s  %s" {*}$row]
  }
  close $stream
  if {![llength $rows]} { return none }
  return [format %.1f [lindex $rows 0 0]]
}

# Slack
# Each step prints its time, so that a session that runs long shows where.
set boundary [boundary_leaf_pins $tiles]
set figures {}
set started [clock seconds]
proc step {text} { puts "FLAT step [expr {[clock seconds] - $::started}] s: $text" }
step "[llength $boundary] leaf pins behind the tiles' pins"
foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack_cmd $side]
  step "$check worst slack"
  set tns [sta::total_negative_slack_cmd $side]
  set failing [sta::endpoint_violation_count $side]
  step "$check total and count"
  set crossing_slack [boundary_slack $boundary $side $out/boundary_$check.rpt]
  step "$check slack at the tiles' pins"
  dict set figures $check [list [ps $wns] [ps $tns] $failing $crossing_slack]
  report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 -sort_by_slack > $out/worst_$check.rpt
  step "$check report"
}

# Verdict
set failures {}
dict for {check values} $figures {
  lassign $values wns tns failing crossing_slack
  puts [format "FLAT %-5s wns_ps %8s tns_ps %10s failing %6d boundary_worst_ps %s" $check $wns $tns $failing $crossing_slack]
  if {$wns < 0} { lappend failures "$check slack $wns ps" }
}
if {$unannotated > 0} { lappend failures "$unannotated drivers without parasitics" }
if {[llength $unclocked]} { lappend failures "unclocked registers or unconstrained endpoints" }
if {$clocks eq "ideal"} { puts "FLAT note clocks are ideal: the database has no clock tree" }
if {[llength $failures]} {
  puts "FLAT RESULT FAIL [join $failures {, }]"
  exit 1
}
puts "FLAT RESULT PASS"

} message]} {
  puts "FLAT ERROR $message"
  puts "FLAT RESULT FAIL"
  exit 1
}
exit 0
