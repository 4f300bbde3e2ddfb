# mtu_top group clock trees: sinks and arrivals

# A group's clock mux: groups 0 to 3 by number, and the fabric domain's
proc group_mux {group} {
  if {$group eq "fabric"} {
    set name fabric_clock_mux.select
  } else {
    set name "group_clock\\\[$group\\\].mux.select"
  }
  set mux [[ord::get_db_block] findInst $name]
  if {$mux eq "NULL"} {
    error "no clock mux for group $group"
  }
  return $mux
}

# Everything below one group mux: the clock pins of its registers and macros,
# and the nets of its tree, walked through the cells whose master matches
# the pattern through (buffers, inverters and clock gates unless given); a
# cell that doesn't match counts as a sink. Names come in the timer's form,
# without the database's escapes.
proc group_tree {group {through {^(BUF|INV|ICG|HB|CKINV)}}} {
  set mux [group_mux $group]
  set sinks {}
  set macros {}
  set nets {}
  set pending [list [[$mux findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [pin_name $iterm]
      if {[$master isBlock]} {
        lappend macros $name
      } elseif {[regexp $through [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } else {
        lappend sinks $name
      }
    }
  }
  return [list $sinks $macros $nets]
}

# A database pin's name as the timer knows it
proc pin_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Rising clock arrival at a pin in ps, midway between early and late, as a
# dict of corner and value
proc clock_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set found [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        continue
      }
      dict lappend found $corner [expr {[$path arrival] * 1e12}]
    }
    $paths finish
  }
  set arrival [dict create]
  dict for {corner values} $found {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    dict set arrival $corner [expr {($low + $high) / 2.0}]
  }
  return $arrival
}

# Mean, least and largest arrival over pins, per corner
proc arrival_spread {pin_names} {
  set values [dict create]
  foreach name $pin_names {
    dict for {corner time} [clock_arrival $name] {
      dict lappend values $corner $time
    }
  }
  set spread [dict create]
  dict for {corner times} $values {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set spread $corner [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
  }
  return $spread
}

# Registers that capture an input port or launch an output port, found
# through port buffers and hold delay cells only, since every top port is
# registered. The flops behind ahb_hreadyout and ahb_hresp, which reach
# their ports through a few gates, are not found: the walk stops at those
# gates.
proc port_register_pins {} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^(rd_|wr_|ahb_|scan_in|scan_out)} [$bterm getName]]} {
      continue
    }
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {$net eq "NULL"} {
        continue
      }
      set input [expr {[$bterm getIoType] eq "INPUT"}]
      foreach iterm [$net getITerms] {
        if {$input != [$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
          dict set names [pin_name $clock] 1
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach other [$inst getITerms] {
            if {[$other isInputSignal] != $input && [$other isInputSignal] + [$other isOutputSignal]} {
              lappend pending [$other getNet]
            }
          }
        }
      }
    }
  }
  return $names
}

# Per group and corner, the fabric domain's tree included: the registers'
# and the port registers' mean clock arrival, the SRAM clock pins' offset
# from the registers' mean, and the tile clock pins and flops. The result
# is also written to a file when one is named.
proc report_group_clocks {{file ""}} {
  sta::worst_slack_cmd max
  set port_cells [port_register_pins]
  set lines {}
  set port_means [dict create]
  set port_lows [dict create]
  set port_highs [dict create]
  foreach group {0 1 2 3 fabric} {
    lassign [group_tree $group] sinks macros nets
    set port_sinks {}
    foreach name $sinks {
      if {[dict exists $port_cells $name]} {
        lappend port_sinks $name
      }
    }
    set srams [lsearch -all -inline -regexp $macros {/(rclk|wclk)$}]
    set tiles [lsearch -all -inline -regexp $macros {/clk$}]
    set all [arrival_spread $sinks]
    set ports [arrival_spread $port_sinks]
    set ram [expr {[llength $srams] ? [arrival_spread $srams] : {}}]
    set tile [expr {[llength $tiles] ? [arrival_spread $tiles] : {}}]
    dict for {corner values} $all {
      lassign $values mean low high count
      set line [format "group %-6s %-4s registers %5d mean %6.1f min %6.1f max %6.1f" \
        $group $corner $count $mean $low $high]
      if {[dict exists $ports $corner]} {
        lassign [dict get $ports $corner] port_mean port_low port_high port_count
        if {$group ne "fabric"} {
          dict lappend port_means $corner $port_mean
          dict lappend port_lows $corner $port_low
          dict lappend port_highs $corner $port_high
        }
        append line [format " | port registers %4d mean %6.1f (%.1f to %.1f)" $port_count $port_mean \
          $port_low $port_high]
      }
      if {[dict exists $ram $corner]} {
        lassign [dict get $ram $corner] ram_mean ram_low ram_high
        append line [format " | SRAM pins %2d offset %6.1f (%.1f to %.1f)" [llength $srams] \
          [expr {$mean - $ram_mean}] [expr {$mean - $ram_high}] [expr {$mean - $ram_low}]]
      }
      if {[dict exists $tile $corner]} {
        lassign [dict get $tile $corner] tile_mean
        append line [format " | tile pins %6.1f, flops %6.1f" $tile_mean \
          [expr {$tile_mean + [tile_insertion $corner]}]]
      }
      lappend lines $line
    }
  }
  # The farthest port register from the core groups' common mean, which
  # sign-off's clock check holds to 62.5 ps
  dict for {corner means} $port_means {
    set common [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
    set farthest [expr {max([tcl::mathfunc::max {*}[dict get $port_highs $corner]] - $common,
      $common - [tcl::mathfunc::min {*}[dict get $port_lows $corner]])}]
    lappend lines [format "groups %-4s port register means spread %.1f ps, farthest register %.1f ps from their mean" \
      $corner [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}] $farthest]
  }
  foreach line $lines {
    puts $line
  }
  if {$file ne ""} {
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
  }
}

# The branches of a group tree that can be delayed on their own: each clock
# gate with every register below it, and each buffer's net that drives
# registers alone, with the buffer's input pin. Nets that also drive further
# buffers are left out, because a chain there would move everything below
# as well. A branch is a list of the pin to delay, its kind and its
# registers' pin names.
proc group_branches {group} {
  set mux [group_mux $group]
  set branches {}
  set gates [dict create]
  set pending [list [list [[$mux findITerm Y] getNet] {}]]
  while {[llength $pending]} {
    lassign [lindex $pending end] net above
    set pending [lrange $pending 0 end-1]
    set registers {}
    set mixed 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[regexp {^(BUF|INV|ICG|HB|CKINV)} [$master getName]]} {
        set gates_above $above
        if {[string match ICG* [$master getName]]} {
          lappend gates_above $iterm
          dict set gates $iterm {}
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [list [$out getNet] $gates_above]
            set mixed 1
          }
        }
      } else {
        lappend registers [pin_name $iterm]
      }
    }
    if {![llength $registers]} {
      continue
    }
    foreach gate $above {
      dict lappend gates $gate {*}$registers
    }
    set driver [$net getFirstOutput]
    if {$mixed || $driver eq "NULL" || ![regexp {^(BUF|INV|HB|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        lappend branches [list $input leaf $registers]
      }
    }
  }
  dict for {gate registers} $gates {
    if {[llength $registers]} {
      lappend branches [list $gate gate $registers]
    }
  }
  return $branches
}

# A chain of buffers in front of one input pin, placed at the pin
proc delay_chain {iterm count master} {
  set block [ord::get_db_block]
  lassign [$iterm getAvgXY] - x y
  set upstream [$iterm getNet]
  $iterm disconnect
  for {set i 0} {$i < $count} {incr i} {
    set name "clock_delay_[incr ::mtu_clock_delay_index]"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set upstream $net
  }
  $iterm connect $upstream
}

# Mean slow-corner arrival of a branch's registers
proc branch_mean {registers} {
  return [lindex [dict get [arrival_spread $registers] slow] 0]
}

# A tile's insertion at one corner in ps: the midpoint of the early and late
# clock tree paths of its view's clock pin
proc tile_insertion {corner} {
  set view [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) *mtu_tile_$corner.lib]
  set channel [open $view]
  set text [read $channel]
  close $channel
  if {![regexp {pin\("clk"\) \{(.*?)\n    \}} $text -> clock_pin]} {
    error "no clock pin in $view"
  }
  set values [regexp -all -inline {values\("([0-9.]+)"\)} $clock_pin]
  set values [lmap {match value} $values {set value}]
  if {[llength $values] != 4} {
    error "expected early and late clock tree paths in $view, found [llength $values] values"
  }
  return [expr {[tcl::mathop::+ {*}$values] / 4.0}]
}

# Setup and hold, worst and total, at each corner
proc report_corner_timing {{file ""}} {
  set lines {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} check {setup hold} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      lappend lines [format "%-4s %-5s worst %8.1f ps total %10.1f ps" $corner $check $worst $total]
    }
  }
  foreach line $lines {
    puts $line
  }
  if {$file ne ""} {
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
  }
}

# Registers that share a net with further buffers get a buffer of their own
# on that net, so that each can be delayed as a leaf. Returns the count.
proc isolate_registers {group master} {
  set block [ord::get_db_block]
  lassign [group_tree $group] sinks macros nets
  set count 0
  foreach net $nets {
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[regexp {^(BUF|INV|ICG|HB|CKINV)} $master_name]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            incr buffers
          }
        }
      } else {
        lappend registers $iterm
      }
    }
    if {!$buffers || ![llength $registers]} {
      continue
    }
    set name "clock_split_[incr ::mtu_clock_split_index]"
    set buffer [odb::dbInst_create $block $master $name]
    set leaf [odb::dbNet_create $block $name]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    set sum_x 0
    set sum_y 0
    foreach iterm $registers {
      lassign [$iterm getAvgXY] - x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $leaf
    }
    $buffer setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  return $count
}

# The nets of a group's tree that carry the group's clock itself, with each
# driver's arrival at the slow corner and its place: the mux's output and
# every net below it through buffers and delay cells alone. A net behind a
# clock gate carries a gated clock, and one behind an inverter the other
# edge, so neither is a tap: a macro hung there would change its function.
proc group_taps {group} {
  lassign [group_tree $group {^(BUF|HB)}] sinks macros nets
  set taps {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] - x y
    lappend taps [list $net [dict get [clock_arrival [pin_name $driver]] slow] $x $y]
  }
  return $taps
}

# Hold buffers (the resizer names them hold*) and the clock tree's own
# delay buffers, counted with their share of the standard cell area
proc report_buffer_share {{file ""}} {
  set block [ord::get_db_block]
  set counts [dict create hold 0 clock_delay 0]
  set areas [dict create hold 0.0 clock_delay 0.0 all 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {*FILLER*} [$master getName]] || [string match {TAPCELL*} [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    dict set areas all [expr {[dict get $areas all] + $area}]
    foreach kind {hold clock_delay} {
      if {[string match "${kind}*" [$inst getName]]} {
        dict incr counts $kind
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
      }
    }
  }
  set lines {}
  foreach kind {hold clock_delay} {
    lappend lines [format "%-11s buffers %6d area %8.1f um2, %.2f%% of %.1f um2 of cells" $kind \
      [dict get $counts $kind] [dict get $areas $kind] \
      [expr {100.0 * [dict get $areas $kind] / [dict get $areas all]}] [dict get $areas all]]
  }
  foreach line $lines {
    puts $line
  }
  if {$file ne ""} {
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
  }
}
