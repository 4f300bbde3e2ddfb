# mtu_top ECO: hold buffers that an earlier round added, taken off the
# paths that miss setup
#
# Run E3's shift and capture sessions each timed their own mode alone, so
# they strung hold buffers on the wr_ready inputs without seeing that these
# are the functional mode's tightest setup paths (up to six buffers a path,
# setup -192.1 ps at SS). Here every path whose setup slack at the slow
# corner lies under the margin gives up the hold buffers that the earlier
# round added on it (cells named hold<N> that its start did not have). The
# functional setup and hold repairs that follow in eco.tcl then size the
# path and put back only the hold delay that the functional mode needs,
# with setup in view. Returns the nets whose wires must be routed again.

# The worst path to each endpoint whose setup slack lies under the margin
# (ps); max_paths bounds the endpoints read, and reaching it is an error.
proc setup_path_ends {caller margin max_paths} {
  set path_ends [find_timing_paths -path_delay max -group_path_count $max_paths \
    -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  if {[llength $path_ends] >= $max_paths} {
    error "$caller: $max_paths or more endpoints under $margin ps; raise the bound"
  }
  return $path_ends
}

# start_masters: the earlier round's start (read_start_masters,
# eco_place.tcl); margin and max_paths as in setup_path_ends.
proc unbuffer_setup_paths {start_masters margin max_paths} {
  set block [ord::get_db_block]
  set path_ends [setup_path_ends unbuffer $margin $max_paths]
  set buffers [dict create]
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      if {[regexp {^(hold[0-9]+)/Y$} [get_full_name $pin] -> name]
          && ![dict exists $start_masters $name]} {
        dict incr buffers $name
      }
    }
  }
  puts "unbuffer: [llength $path_ends] endpoints under $margin ps of setup, [dict size $buffers] hold buffers of the earlier round on their paths"
  if {![dict size $buffers]} {
    return {}
  }
  # The nets on both sides of each buffer; one of each pair survives the
  # removal and is routed again.
  set nets {}
  foreach name [dict keys $buffers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "unbuffer: no instance $name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
  }
  # remove_buffers with no argument strips every buffer: the list is never
  # empty here.
  remove_buffers {*}[dict keys $buffers]
  set left 0
  foreach name [dict keys $buffers] {
    if {[$block findInst $name] ne "NULL"} {
      incr left
    }
  }
  if {$left} {
    error "unbuffer: $left of [dict size $buffers] buffers were not removed"
  }
  set survivors {}
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend survivors $name
    }
  }
  puts "unbuffer: removed [dict size $buffers] hold buffers; nets to route again: [llength $survivors]"
  return $survivors
}

# Nets on the paths whose setup slack at the slow corner lies under the
# margin. A round that keeps hold repair off them marks them do-not-touch
# around repair_timing -hold (protect_nets, release_nets): the repair then
# delays only the branches whose endpoints miss hold, where the setup
# slack lies. Run E4's hold repair put its buffers back on the shared
# wr_ready[0] trunk (four of them ahead of the drain's decode) and missed
# setup by 98.3 ps there after routing, while the 45 endpoints that miss
# hold without them had 237 ps of setup slack or more.
# The endpoints of the paths found and, for each net, the number of those
# paths that run through it, for free_endpoint_nets.
proc setup_path_nets {margin max_paths} {
  set block [ord::get_db_block]
  set path_ends [setup_path_ends setup_path_nets $margin $max_paths]
  set nets [dict create]
  set ::setup_path_endpoints {}
  foreach path_end $path_ends {
    set pins [[$path_end path] pins]
    # A path's pins run from its endpoint back to its startpoint.
    if {[get_full_name [lindex $pins 0]] ne [get_full_name [[$path_end vertex] pin]]} {
      error "setup_path_nets: the path's first pin [get_full_name [lindex $pins 0]] is not its endpoint"
    }
    lappend ::setup_path_endpoints [get_full_name [lindex $pins 0]]
    set path_nets [dict create]
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && $iterm ne ""} {
        set net [$iterm getNet]
      } else {
        set bterm [$block findBTerm [get_full_name $pin]]
        if {$bterm eq "NULL"} {
          error "setup_path_nets: no database pin or port for [get_full_name $pin]"
        }
        set net [$bterm getNet]
      }
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set path_nets [$net getName] 1
      }
    }
    foreach name [dict keys $path_nets] {
      dict incr nets $name
    }
  }
  set ::setup_path_net_count $nets
  puts "setup_path_nets: [llength $path_ends] endpoints under $margin ps, [dict size $nets] nets on their paths"
  return [dict keys $nets]
}

# The protected nets less the net that now drives each endpoint that
# setup_path_nets found, where that net ran through no other of its paths
# (or is new): a hold buffer there delays that endpoint alone, whose setup
# slack the repair checks, while a net shared by several paths (the
# wr_ready[0] trunk and its branches) stays protected. Called after the
# unbuffering and after extend_protected. With every net kept off, round
# eco5's first try left functional hold at -46.2 ps at FF: the drain's
# write registers of channel 0 take wr_ready[0] by a short branch as well
# (an OR2 into the OA21 before each register), their clock is 82 ps later
# than the registers' mean at FF, and the branch and the register inputs
# were all on paths under 10 ps of setup.
proc free_endpoint_nets {names} {
  set block [ord::get_db_block]
  set free [dict create]
  foreach pin_name $::setup_path_endpoints {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "free_endpoint_nets: no database pin for $pin_name"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::setup_path_net_count $name] || [dict get $::setup_path_net_count $name] <= 1} {
      dict set free $name 1
    }
  }
  set kept {}
  foreach name $names {
    if {![dict exists $free $name]} {
      lappend kept $name
    }
  }
  puts "free_endpoint_nets: [dict size $free] endpoint nets left free of [llength $::setup_path_endpoints] endpoints; [llength $kept] of [llength $names] nets stay protected"
  return $kept
}

proc protect_nets {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
      incr count
    }
  }
  puts "protect_nets: $count of [llength $names] nets marked do-not-touch"
  return $count
}

proc release_nets {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
}

# Cells that the round added since its start (not among the start masters)
# and that sit on a protected net bring their other nets into the set, so
# that a repeater the slew repair puts on a protected net protects its
# output too.
proc extend_protected {names start_masters} {
  set block [ord::get_db_block]
  set protected [dict create]
  foreach name $names {
    dict set protected $name 1
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
      if {[dict exists $start_masters [$inst getName]]} {
        continue
      }
      set nets {}
      set touches 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        lappend nets [$net getName]
        if {[dict exists $protected [$net getName]]} {
          set touches 1
        }
      }
      if {$touches} {
        foreach name $nets {
          if {![dict exists $protected $name]} {
            dict set protected $name 1
            set grown 1
          }
        }
      }
    }
  }
  return [dict keys $protected]
}

# Net names, one a line, for a later session of the round (read_net_names)
proc write_net_names {file names} {
  if {![llength $names]} {
    error "write_net_names: no nets for $file"
  }
  set channel [open $file w]
  foreach name $names {
    puts $channel $name
  }
  close $channel
  puts "write_net_names: [llength $names] nets to $file"
}

proc read_net_names {file} {
  set channel [open $file]
  set names {}
  foreach line [split [read $channel] \n] {
    if {$line ne ""} {
      lappend names $line
    }
  }
  close $channel
  if {![llength $names]} {
    error "read_net_names: $file is empty"
  }
  return $names
}
