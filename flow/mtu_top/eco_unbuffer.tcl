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

# start_masters: the earlier round's start (read_start_masters,
# eco_place.tcl); margin in ps; max_paths bounds the endpoints read.
proc unbuffer_setup_paths {start_masters margin max_paths} {
  set block [ord::get_db_block]
  set path_ends [find_timing_paths -path_delay max -group_path_count $max_paths \
    -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  if {[llength $path_ends] >= $max_paths} {
    error "unbuffer: $max_paths or more endpoints under $margin ps; raise the bound"
  }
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
