# mtu_top ECO, second part: routing of the repaired database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_placed.odb 5_eco_start.sdc
source [file join [file dirname [info script]] clock_groups.tcl]
source [file join [file dirname [info script]] extract.tcl]

set ::clock_tree_built 1
read_sdc $::env(MTU_FLOW_SDC)

# Wires kept or taken out
# With MTU_ECO_KEEP_WIRES unset or 0, every net is routed again in detail,
# the untouched ones along the guides that their own global route left in
# the database. With the wires of the untouched nets kept (run E1, 7,695
# new cells), the router's first pass counted 1.56 million violations at a
# fifth of the die, against 6,710 in the base route, and held 48 GB; it was
# stopped. Each full route moves wires across the whole die, and so moved
# hold by up to 9 ps and slew by up to 27 ps at places that the round did
# not touch (runs E3 and E4).
# With MTU_ECO_KEEP_WIRES = 1 the untouched nets keep their wires. The nets
# of every cell that abuts a new or resized one lose theirs as well, since
# the router derives a cell's pin access from its neighbours, and a kept
# wire could end at an access point that is no longer valid. On eco4's
# database (856 new cells, 2,727 nets to route) the first pass still
# counted 1.59 million violations at a tenth of the die, as in E1, at
# 47 GB, and was stopped. The same steps on ORFS's gcd kept every
# untouched wire and added no violation, so the cause lies in this database.
source [file join [file dirname [info script]] eco_place.tcl]
proc destroy_neighbour_wires {masters} {
  set block [ord::get_db_block]
  # Changed cells, binned by row (their origin's y)
  set rows [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    incr changed
  }
  if {!$changed} {
    error "destroy_neighbour_wires: no new or resized cells"
  }
  # Neighbours: cells in the same row whose extent touches a changed cell's
  set nets [dict create]
  set neighbours 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
    set x0 [$box xMin]
    set x1 [$box xMax]
    foreach span [dict get $rows [$box yMin]] {
      if {$x0 <= [lindex $span 1] && $x1 >= [lindex $span 0]} {
        incr neighbours
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
          }
        }
        break
      }
    }
  }
  set destroyed 0
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "destroy_neighbour_wires: $changed changed cells, $neighbours cells touching them (themselves included), wires taken out of $destroyed of their [dict size $nets] nets"
}

set keep_wires [expr {[info exists ::env(MTU_ECO_KEEP_WIRES)] && $::env(MTU_ECO_KEEP_WIRES) eq "1"}]
set unwired 0
set destroyed 0
if {$keep_wires} {
  destroy_neighbour_wires [read_start_masters $::env(RESULTS_DIR)/5_eco_start_masters.txt]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
      incr unwired
    }
  }
  puts "nets to route in detail: $unwired; the others keep their wires"
}

# Global routing
# Only nets without wires are routed here. They meet the wires of the
# others in a few places, which the global router could not clear in 30
# rounds (1,605 gcells over), so it stops after five and leaves the rest to
# the detailed router. The incremental route of the same nets was still in
# maze routing after 40 minutes.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

if {!$keep_wires} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "nets whose wires were taken out: $destroyed"
}

# Detailed routing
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
