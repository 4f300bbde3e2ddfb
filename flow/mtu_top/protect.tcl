# mtu_top nets kept free of a hold repair

# The worst path to each endpoint whose setup slack lies under the margin
# (ps). Reaching max_paths is an error, since the set would be cut short.
proc setup_path_ends {caller margin max_paths} {
  set path_ends [find_timing_paths -path_delay max -group_path_count $max_paths \
    -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  if {[llength $path_ends] >= $max_paths} {
    error "$caller: $max_paths or more endpoints under $margin ps; raise the bound"
  }
  return $path_ends
}

# The nets on those paths, by name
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

# Net names, one a line, for a later session of the stage
proc write_net_names {file names} {
  set channel [open $file w]
  foreach name $names {
    puts $channel $name
  }
  close $channel
  puts "write_net_names: [llength $names] nets to $file"
}

proc read_net_names {file} {
  if {![file exists $file]} {
    error "read_net_names: no $file"
  }
  set channel [open $file]
  set names {}
  foreach line [split [read $channel] \n] {
    if {$line ne ""} {
      lappend names $line
    }
  }
  close $channel
  return $names
}
