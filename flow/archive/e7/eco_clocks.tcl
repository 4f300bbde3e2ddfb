# mtu_top ECO: clock steps on the routed top
#
# The groups' port-register arrivals brought together
#
# The design review (DR-9) asks that the four groups' mean port-register
# clock arrivals lie within 30 ps of each other. A group whose port
# registers come early gets a chain of buffers right behind its clock mux,
# which delays its whole tree, registers, SRAMs and tiles alike, so that
# the timing inside the group stays as it was. The latest group sets the
# target at each corner. Needs clock_groups.tcl, and parasitics read.

# A buffer between a driver pin and the net it drove, placed at the pin.
# The buffer drives the old net, which keeps its name; the driver gets a new
# net. Returns the buffer.
proc buffer_after_driver {driver master name} {
  set block [ord::get_db_block]
  lassign [$driver getAvgXY] - x y
  set old [$driver getNet]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $driver disconnect
  $driver connect $net
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $old
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The port registers' clock pins of each group, as a dict of group and
# pin names. Buffers behind a mux don't change them.
proc group_port_sinks {} {
  set port_cells [port_register_pins]
  set result [dict create]
  foreach group {0 1 2 3} {
    lassign [group_tree $group] sinks macros nets
    set port_sinks [lmap name $sinks {expr {[dict exists $port_cells $name] ? $name : [continue]}}]
    if {![llength $port_sinks]} {
      error "group $group has no port registers"
    }
    dict set result $group $port_sinks
  }
  return $result
}

# Mean port-register arrival of each group at each corner, as a dict of
# group and a dict of corner and mean
proc group_port_means {port_sinks} {
  set means [dict create]
  dict for {group pins} $port_sinks {
    dict for {corner values} [arrival_spread $pins] {
      dict set means $group $corner [lindex $values 0]
    }
  }
  return $means
}

# The buffer that buffer_after_driver put last behind a driver taken out
# again: the driver takes back the net that the buffer drove.
proc remove_buffer_after_driver {driver} {
  set block [ord::get_db_block]
  set net [$driver getNet]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set old [[$buffer findITerm Y] getNet]
  $driver disconnect
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $driver connect $old
}

# The larger of a group's distances from the target at the two corners
proc balance_cost {means group targets} {
  set cost 0.0
  foreach corner {slow fast} {
    set cost [expr {max($cost, abs([dict get $targets $corner] - [dict get $means $group $corner]))}]
  }
  return $cost
}

# Delay each early group behind its mux. The latest group at each corner
# sets the target there. A buffer delays the slow corner more than the
# fast one, and the late group is late at both by about the same, so a
# group takes buffers as long as each one brings its larger distance from
# the target at either corner down, and the last one that did not is taken
# out again. The first buffer drives the group's trunk; further ones go
# between the mux and it. A group that needs more than max_count buffers
# stops with an error, since the cause then lies elsewhere. Returns the
# names of the buffers added.
proc balance_group_clocks {drive_master delay_master max_count} {
  sta::worst_slack_cmd max
  set port_sinks [group_port_sinks]
  set means [group_port_means $port_sinks]
  set targets [dict create]
  foreach corner {slow fast} {
    dict set targets $corner [tcl::mathfunc::max {*}[lmap group {0 1 2 3} {dict get $means $group $corner}]]
  }
  set added {}
  foreach group {0 1 2 3} {
    set cost [balance_cost $means $group $targets]
    puts [format "group %s port registers slow %.1f fast %.1f ps, targets %.1f and %.1f ps" \
      $group [dict get $means $group slow] [dict get $means $group fast] \
      [dict get $targets slow] [dict get $targets fast]]
    if {$cost <= 2.0} {
      puts "group $group: no buffers"
      continue
    }
    set driver [[group_mux $group] findITerm Y]
    set count 0
    while {1} {
      if {$count >= $max_count} {
        error "group $group: $max_count buffers leave [format %.1f $cost] ps"
      }
      set master [expr {$count ? $delay_master : $drive_master}]
      set name "group_clock_delay_${group}_$count"
      buffer_after_driver $driver $master $name
      incr count
      sta::worst_slack_cmd max
      set trial [dict merge $means [group_port_means [dict create $group [dict get $port_sinks $group]]]]
      set trial_cost [balance_cost $trial $group $targets]
      puts [format "group %s buffer %d (%s): slow %.1f fast %.1f ps, distance %.1f ps" \
        $group $count [$master getName] [dict get $trial $group slow] [dict get $trial $group fast] \
        $trial_cost]
      if {$trial_cost >= $cost} {
        remove_buffer_after_driver $driver
        incr count -1
        sta::worst_slack_cmd max
        break
      }
      lappend added $name
      set means $trial
      set cost $trial_cost
    }
    puts "group $group: $count buffers"
  }
  set final [group_port_means $port_sinks]
  foreach corner {slow fast} {
    set values [lmap group {0 1 2 3} {dict get $final $group $corner}]
    puts [format "groups %s port register means %s, spread %.1f ps" $corner \
      [join [lmap value $values {format %.1f $value}] " "] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
  return $added
}

# Number of buffers in a group's chain behind its mux
proc group_chain_length {group} {
  set block [ord::get_db_block]
  set count 0
  while {[$block findInst "group_clock_delay_${group}_$count"] ne "NULL"} {
    incr count
  }
  return $count
}

# The larger of the spreads of the groups' means at the two corners
proc group_spread {means} {
  set spread 0.0
  foreach corner {slow fast} {
    set values [lmap group {0 1 2 3} {dict get $means $group $corner}]
    set spread [expr {max($spread, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
  }
  return $spread
}

# Take delay buffers out of the chains of a database that an earlier round
# balanced. That round counted its buffers before the new nets had wires,
# so its chains came out longer than estimated. Here the parasitics are
# extracted, chain nets included. The latest group at the slow corner gives
# back the buffer next to its mux as long as that narrows the spread at
# both corners; the first one that does not is put back, and the trim
# ends. The drive buffer at the chain's end stays. Returns the names of the
# buffers taken out.
proc trim_group_clocks {} {
  sta::worst_slack_cmd max
  set port_sinks [group_port_sinks]
  set means [group_port_means $port_sinks]
  set spread [group_spread $means]
  set removed {}
  while {1} {
    set order [lsort -real -decreasing -index 1 \
      [lmap group {0 1 2 3} {list $group [dict get $means $group slow]}]]
    set group [lindex $order 0 0]
    set count [group_chain_length $group]
    puts [format "groups slow %s, spread %.1f ps; latest group %s has %d chain buffers" \
      [join [lmap other {0 1 2 3} {format %.1f [dict get $means $other slow]}] " "] \
      $spread $group $count]
    if {$count < 2} {
      break
    }
    set name "group_clock_delay_${group}_[expr {$count - 1}]"
    set driver [[group_mux $group] findITerm Y]
    set buffer [[ord::get_db_block] findInst $name]
    if {$buffer eq "NULL" || [[$buffer findITerm A] getNet] ne [$driver getNet]} {
      error "group $group: $name is not the buffer next to the mux"
    }
    set master [$buffer getMaster]
    set location [$buffer getLocation]
    set orient [$buffer getOrient]
    remove_buffer_after_driver $driver
    sta::worst_slack_cmd max
    set trial [dict merge $means [group_port_means [dict create $group [dict get $port_sinks $group]]]]
    set trial_spread [group_spread $trial]
    puts [format "group %s without %s: slow %.1f fast %.1f ps, spread %.1f ps" $group $name \
      [dict get $trial $group slow] [dict get $trial $group fast] $trial_spread]
    if {$trial_spread >= $spread} {
      # Back where it stood, so that it counts as unchanged
      set buffer [buffer_after_driver $driver $master $name]
      $buffer setOrient $orient
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      sta::worst_slack_cmd max
      puts "group $group: $name put back"
      break
    }
    lappend removed $name
    set means $trial
    set spread $trial_spread
  }
  foreach corner {slow fast} {
    set values [lmap group {0 1 2 3} {dict get $means $group $corner}]
    puts [format "groups %s port register means %s" $corner \
      [join [lmap value $values {format %.1f $value}] " "]]
  }
  return $removed
}

# Clock pins of standard cells whose slew at the slow corner exceeds
# limit_ps get a buffer of their own: on each clock net, the pins over the
# limit move to a new net, driven by a buffer at their centroid that the old
# net feeds. A net with more than max_nets such nets stops with an error,
# since the tree itself would then be at fault. Returns the buffers' names.
proc repair_clock_sink_slew {limit_ps master max_nets} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set by_net [dict create]
  set near {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 0.8 * $limit_ps} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {$slew <= $limit_ps} {
      lappend near [format "%s %.1f" [get_full_name $pin] $slew]
      continue
    }
    dict lappend by_net [[$iterm getNet] getName] [list $iterm $slew]
  }
  puts "clock pins within 20% under ${limit_ps} ps at the slow corner: [llength $near]"
  foreach line $near {
    puts "  $line"
  }
  if {[dict size $by_net] > $max_nets} {
    error "[dict size $by_net] clock nets have pins over $limit_ps ps, more than $max_nets"
  }
  set added {}
  dict for {net_name entries} $by_net {
    set net [$block findNet $net_name]
    set name "clock_slew_[llength $added]"
    set buffer [odb::dbInst_create $block $master $name]
    set leaf [odb::dbNet_create $block $name]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    set sum_x 0
    set sum_y 0
    foreach entry $entries {
      lassign $entry iterm slew
      lassign [$iterm getAvgXY] - x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $leaf
      puts [format "clock slew %s: %.1f ps on %s" $name $slew [pin_name $iterm]]
    }
    $buffer setLocation [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]
    $buffer setPlacementStatus PLACED
    lappend added $name
  }
  sta::worst_slack_cmd max
  dict for {net_name entries} $by_net {
    foreach entry $entries {
      set pin [get_pins [pin_name [lindex $entry 0]]]
      puts [format "clock slew after: %.1f ps on %s" [get_property $pin slew_max] [get_full_name $pin]]
    }
  }
  return $added
}
