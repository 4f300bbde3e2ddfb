# mtu_top ECO by threshold-voltage swap on the routed database, no routing
#
# Run E6 (round eco5) met hold in every mode and missed functional setup at
# the slow corner by 125.8 ps, at 38 endpoints from wr_ready[0] into channel
# 0's drain, behind chains of hold buffers (BUFx2, regular threshold). Read
# on E6's own extraction, those paths kept far more hold slack than the
# buffers were added for: 26 to 100 ps at FF in func and capture. The
# buffers were added on views where the nets that the round had changed
# had no wires and so looked faster than they are. Here cells on the paths
# that miss setup are swapped to the super-low threshold flavour of the
# same cell (BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_SL: 26.0 against 39.4 ps
# in the slow table's middle entry). The flavours share their footprint
# and pins and differ only in the threshold layers, so the wires stay as
# they are and the round needs no routing, only a new final report and GDS.
# A swap that brings a hold path under the margin is taken back, in the
# functional session and in one session for each test mode, each reading
# its own mode's constraints on the routed extraction.
#
# MTU_ECO_VT_STEP = swap: the functional session (flow constraints) on
# 5_eco_start.odb, which writes the list of swapped cells
# (5_eco_vt_swapped.txt). MTU_ECO_VT_STEP = check with MTU_ECO_MODE = shift
# or capture: a test-mode session on 5_eco_start.odb with the list's swaps,
# which writes the list again. MTU_ECO_VT_STEP = apply: the list's swaps on
# 5_eco_start.odb, written as 5_eco_placed.odb.
#
# No session that extracted writes a database: the extraction rewrites the
# database's wires in its own order and drops the router's patches (a read,
# extract and write of E6's final database took it from 461.1 to 418.6 MB,
# and the first try of this round, which wrote its database after the
# extraction, left 25 M2 shapes that sign-off's LVS check missed in the
# GDS). The apply session therefore reads the start database afresh and
# does not extract.

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(MTU_ECO_VT_STEP)
if {$step eq "swap"} {
  load_design 5_eco_start.odb 5_eco_start.sdc
} elseif {$step eq "check"} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/5_eco_start.odb
  if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
} elseif {$step eq "apply"} {
  read_db $::env(RESULTS_DIR)/5_eco_start.odb
} else {
  error "MTU_ECO_VT_STEP: unknown step '$step'"
}
source [file join [file dirname [info script]] clock_groups.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] eco_unbuffer.tcl]
set block [ord::get_db_block]

# Setup paths under this margin (ps) at the slow corner get their swaps;
# a hold path under this margin (ps) at any corner that runs through a
# swapped cell gets that cell back.
set setup_margin 15
set hold_margin 10
set swapped_file $::env(RESULTS_DIR)/5_eco_vt_swapped.txt

# The super-low threshold twin of a combinational cell of the regular or
# low flavour, or "" if there is none or the cell is sequential, a clock
# gate or a block.
proc vt_twin {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} {
    return ""
  }
  set name [$master getName]
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $name -> base flavour]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TIE|FILLER|DECAP|TAP)} $base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

# The instances whose output pins lie on a path, endpoint first.
proc path_instances {path_end} {
  set insts {}
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    lappend insts [$iterm getInst]
  }
  return $insts
}

# The list has the start masters' format (eco_place.tcl): one
# "instance<TAB>master" line for each swapped cell, read back with
# read_start_masters.
proc write_swapped {file swapped} {
  set channel [open $file w]
  dict for {name master} $swapped {
    puts $channel "$name\t$master"
  }
  close $channel
}

# The list's swaps, made on the database as read
proc apply_swaps {swapped} {
  set block [ord::get_db_block]
  dict for {name master} $swapped {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      error "vt swap: $name is not a $master in the start database"
    }
    set twin [vt_twin $inst]
    if {$twin eq ""} {
      error "vt swap: $name ($master) has no super-low threshold twin"
    }
    $inst swapMaster $twin
  }
}

# Swapped cells on the hold paths under the margin go back to their
# master. Returns the swapped cells left; repeats until no such path runs
# through a swapped cell.
proc revert_hold_swaps {swapped margin label} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 20} {incr round} {
    set path_ends [find_timing_paths -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    if {[llength $path_ends] >= 100000} {
      error "vt swap: 100000 or more hold endpoints under $margin ps"
    }
    set back {}
    foreach path_end $path_ends {
      foreach inst [path_instances $path_end] {
        set name [$inst getName]
        if {[dict exists $swapped $name] && $name ni $back} {
          lappend back $name
        }
      }
    }
    puts "vt swap ($label): [llength $path_ends] hold endpoints under $margin ps, [llength $back] swapped cells on their paths"
    if {![llength $back]} {
      return $swapped
    }
    foreach name $back {
      set inst [$block findInst $name]
      set master [[ord::get_db] findMaster [dict get $swapped $name]]
      if {$inst eq "NULL" || $master eq "NULL"} {
        error "vt swap: cannot restore $name"
      }
      $inst swapMaster $master
      dict unset swapped $name
    }
  }
  error "vt swap ($label): swapped cells still on hold paths under $margin ps after 20 rounds"
}

set ::clock_tree_built 1
if {$step eq "swap"} {
  read_sdc $::env(MTU_FLOW_SDC)
  read_extracted 5_eco_start
  report_corner_timing $::env(REPORTS_DIR)/5_eco_start_timing.rpt
  source [file join [file dirname [info script]] eco_place.tcl]
  write_start_masters $::env(RESULTS_DIR)/5_eco_start_masters.txt

  # Swap every eligible cell on the paths under the setup margin.
  set swapped [dict create]
  set path_ends [setup_path_ends "vt swap" $setup_margin 20000]
  foreach path_end $path_ends {
    foreach inst [path_instances $path_end] {
      set name [$inst getName]
      if {[dict exists $swapped $name]} {
        continue
      }
      set twin [vt_twin $inst]
      if {$twin eq ""} {
        continue
      }
      dict set swapped $name [[$inst getMaster] getName]
      $inst swapMaster $twin
    }
  }
  puts "vt swap: [llength $path_ends] setup endpoints under $setup_margin ps, [dict size $swapped] cells swapped"
  if {![dict size $swapped]} {
    error "vt swap: no cell to swap"
  }
  set swapped [revert_hold_swaps $swapped $hold_margin func]
  puts "vt swap: [dict size $swapped] cells stay swapped after the functional hold check"
  write_swapped $swapped_file $swapped
  report_corner_timing $::env(REPORTS_DIR)/5_eco_vt_timing.rpt
} elseif {$step eq "check"} {
  set mode $::env(MTU_ECO_MODE)
  source [file join [file dirname [info script]] eco_place.tcl]
  set swapped [read_start_masters $swapped_file]
  set before [dict size $swapped]
  apply_swaps $swapped
  read_extracted 5_eco_${mode}
  read_sdc constraints/mtu_top_$mode.sdc
  puts "mode $mode clocks: [lmap clock [all_clocks] {get_name $clock}]"
  set swapped [revert_hold_swaps $swapped $hold_margin $mode]
  puts "vt swap: [dict size $swapped] of $before cells stay swapped after the $mode hold check"
  write_swapped $swapped_file $swapped
  report_corner_timing $::env(REPORTS_DIR)/5_eco_vt_${mode}_timing.rpt
} else {
  source [file join [file dirname [info script]] eco_place.tcl]
  set swapped [read_start_masters $swapped_file]
  apply_swaps $swapped
  puts "vt swap: [dict size $swapped] cells swapped in the database"
  orfs_write_db $::env(RESULTS_DIR)/5_eco_placed.odb
}
