# mtu_top ECO: steps shared by its sessions

# Nets named as instances
# SPEF names a net's inner nodes NET:N, which the reader takes for pin N of
# the instance of the same name (STA-1652), so such a net gets a suffix.
# Every session does it in the same order, so that they agree on the names.
proc rename_instance_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename "${name}_net"
      incr renamed
    }
  }
  puts "nets renamed: $renamed"
}

# Masters at the start, one "instance<TAB>master" line each. The names hold
# backslashes and brackets, so the lines are split at the tab and never read
# as Tcl lists.
proc write_start_masters {file} {
  set channel [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $channel "[$inst getName]\t[[$inst getMaster] getName]"
  }
  close $channel
}

proc read_start_masters {file} {
  set masters [dict create]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[llength $fields] == 2} {
      dict set masters [lindex $fields 0] [lindex $fields 1]
    } elseif {$line ne ""} {
      error "start masters: unparsed line '$line'"
    }
  }
  close $channel
  if {![dict size $masters]} {
    error "start masters: $file is empty"
  }
  return $masters
}

# New and resized cells are legalized while every other cell is locked, so
# the legalizer moves only what a repair added or changed. Returns the
# changed instances.
proc place_changed_cells {masters} {
  set changed {}
  set resized 0
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend changed $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
      incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "cells added: [expr {[llength $changed] - $resized}], resized: $resized"
  detailed_placement {*}$::env(MTU_DETAIL_PLACEMENT_ARGS)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $changed
}

# The nets of changed cells lose their wires, and their names are added to
# the list that later sessions drop from the SPEF. Returns the count.
proc destroy_changed_wires {changed file} {
  set dirty [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set dirty [$net getName] $net
      }
    }
  }
  foreach net [dict values $dirty] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set channel [open $file a]
  foreach name [dict keys $dirty] {
    puts $channel $name
  }
  close $channel
  puts "nets to route again: [dict size $dirty]"
  return [dict size $dirty]
}
