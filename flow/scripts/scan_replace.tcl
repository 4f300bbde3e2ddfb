# Scan flop replacement, run as POST_FLOORPLAN_TCL

set block [ord::get_db_block]
set db [ord::get_db]

proc scan_port_behind { net } {
  # Follow a net back through buffers and inverters to an input port.
  for { set depth 0 } { $net ne "NULL" && $depth < 16 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    set master [[$driver getInst] getMaster]
    if { [$master isSequential] || [llength $inputs] != 1 } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc scan_port_ahead { net } {
  # Follow a net forward through combinational cells to an output port.
  set nets [list $net]
  for { set depth 0 } { [llength $nets] > 0 && $depth < 8 } { incr depth } {
    set next {}
    foreach net $nets {
      if { $net eq "NULL" } {
        continue
      }
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] eq "OUTPUT" } {
          return [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [$master isSequential] } {
          continue
        }
        set outputs {}
        foreach other [$inst getITerms] {
          if { [$other getSigType] eq "SIGNAL" && [$other isOutputSignal] } {
            lappend outputs [$other getNet]
          }
        }
        if { [llength $outputs] == 1 } {
          lappend next [lindex $outputs 0]
        }
      }
    }
    set nets $next
  }
  return ""
}

proc scan_signal_pins { master direction } {
  set names {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction } {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}

if { [llength [[$block getTopModule] getChildren]] > 0 } {
  error "scan_replace: the block is hierarchical; the swap keeps flat nets only"
}

# Ports and the temporary SI tie
set enable_port [expr { [info exists ::env(SCAN_ENABLE_PORT)] ? $::env(SCAN_ENABLE_PORT) : "scan_en" }]
set enable_term [$block findBTerm $enable_port]
if { $enable_term eq "NULL" || [$enable_term getIoType] ne "INPUT" } {
  error "scan_replace: no input port $enable_port"
}
set enable_net [$enable_term getNet]
if { $enable_net eq "NULL" } {
  set enable_net [odb::dbNet_create $block $enable_port]
  $enable_term connect $enable_net
}

set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
if { $tie_master eq "NULL" || [$block findInst scan_si_tie] ne "NULL" } {
  error "scan_replace: no tie-low master, or scan_si_tie exists already"
}
set tie_net [odb::dbNet_create $block scan_si_tie]
set tie [odb::dbInst_create $block $tie_master scan_si_tie]
[$tie findITerm [lindex $::env(TIELO_CELL_AND_PORT) 1]] connect $tie_net

# Sort the sequential cells
set swaps {}
set twins [dict create]
set counts [dict create]
set unexpected [dict create]
set reset_flops 0
set port_flops 0
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master getType] ne "CORE" } {
    continue
  }
  set name [$master getName]
  if { [regexp {^DFFHQN(x[0-9]+)_(ASAP7_.*)$} $name -> drive suffix] } {
    if { ![dict exists $twins $name] } {
      set twin [$db findMaster SDFH${drive}_$suffix]
      if {
        $twin eq "NULL"
        || [scan_signal_pins $master INPUT] ne {CLK D}
        || [scan_signal_pins $master OUTPUT] ne {QN}
        || [scan_signal_pins $twin INPUT] ne {CLK D SE SI}
        || [scan_signal_pins $twin OUTPUT] ne {QN}
      } {
        error "scan_replace: no scan twin with matching pins for $name"
      }
      dict set twins $name $twin
    }
    lappend swaps $inst
  } elseif { [regexp {^ICGx} $name] } {
    dict incr counts "$name (clock gate)"
    incr gates
  } elseif { [regexp {^DFFASRHQNx1_} $name] } {
    # A flop with an asynchronous reset has no scan twin. Only reset
    # synchronizers, whose reset comes from a port, and the flops behind
    # handshake output ports, which a synchronized reset clears at once, may
    # have one.
    set source [scan_port_behind [[$inst findITerm RESETN] getNet]]
    if { $source eq "" } {
      set source [scan_port_behind [[$inst findITerm SETN] getNet]]
    }
    if { $source ne "" } {
      dict incr counts "$name (reset synchronizer, reset $source)"
      incr reset_flops
      continue
    }
    set port [scan_port_ahead [[$inst findITerm QN] getNet]]
    if { $port eq "" } {
      dict lappend unexpected "$name neither reset from a port nor driving one" [$inst getName]
      continue
    }
    dict incr counts "$name (port flop)"
    incr port_flops
  } else {
    dict lappend unexpected $name [$inst getName]
  }
}

set expected_reset_flops \
  [expr { [info exists ::env(SCAN_RESET_SYNC_FLOPS)] ? $::env(SCAN_RESET_SYNC_FLOPS) : 0 }]
set expected_port_flops \
  [expr { [info exists ::env(SCAN_PORT_RESET_FLOPS)] ? $::env(SCAN_PORT_RESET_FLOPS) : 0 }]
if { [dict size $unexpected] > 0 } {
  dict for {what names} $unexpected {
    puts "scan_replace: unexpected $what: [llength $names], e.g. [lrange $names 0 2]"
  }
  error "scan_replace: the netlist has sequential cells that cannot be scanned"
}
if { $reset_flops != $expected_reset_flops } {
  error "scan_replace: $reset_flops reset synchronizer flops, where SCAN_RESET_SYNC_FLOPS\
    is $expected_reset_flops"
}
if { $port_flops != $expected_port_flops } {
  error "scan_replace: $port_flops port flops with an asynchronous reset, where\
    SCAN_PORT_RESET_FLOPS is $expected_port_flops"
}
if { [llength $swaps] == 0 } {
  error "scan_replace: no flip-flop to replace"
}

# Swap, keeping name, nets and placement
# Deleting an instance drops every SDC exception that names it, so the
# constraints are written out first and read back after the swap.
set sdc_before $::env(OBJECTS_DIR)/scan_replace_before.sdc
set sdc_after $::env(OBJECTS_DIR)/scan_replace_after.sdc
write_sdc -no_timestamp $sdc_before

foreach inst $swaps {
  set name [$inst getName]
  set master [$inst getMaster]
  set twin [dict get $twins [$master getName]]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if { [dict get $nets CLK] eq "NULL" } {
    error "scan_replace: $name has no clock"
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set dont_touch [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  [$scan findITerm SI] connect $tie_net
  if { $status ne "NONE" } {
    $scan setLocation {*}$location
    $scan setOrient $orient
    $scan setPlacementStatus $status
  }
  $scan setDoNotTouch $dont_touch
  dict incr counts "[$master getName] -> [$twin getName]"
}

sta::clear_sta
read_sdc $sdc_before
write_sdc -no_timestamp $sdc_after
set texts {}
foreach path [list $sdc_before $sdc_after] {
  set file [open $path]
  lappend texts [read $file]
  close $file
}
if { [lindex $texts 0] ne [lindex $texts 1] } {
  error "scan_replace: constraints changed across the swap, see $sdc_before"
}

# Report
dict for {what count} $counts {
  puts [format "scan_replace: %6d  %s" $count $what]
}
puts "scan_replace: swapped [llength $swaps] flops, left $gates clock gates,\
  $reset_flops reset synchronizer flops and $port_flops port flops; SE on $enable_port, SI on scan_si_tie until stitching"
