# mtu_top ECO: placement of what a repair changed, shared by the sessions
# of a round (eco.tcl, eco_test_hold.tcl)

# Masters of the round's start, one "instance<TAB>master" line each, so that
# every session of the round knows which cells are new or resized. The
# names hold backslashes and brackets, so the lines are split at the tab
# and never read as Tcl lists.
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

# New and resized cells are legalized, every other cell is locked meanwhile,
# so the legalizer moves only what a repair added or changed. Returns the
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

# Every net on a changed cell loses its detailed wires; the round's route
# takes them again.
proc destroy_changed_wires {changed} {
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
  puts "nets to route again: [dict size $dirty]"
}
