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

# Wires cut on a pin at a gcell line
# The detailed router cuts wires at the edges of its windows, and a cut that
# falls on a pin leaves a truncated end there. A later route with the same
# windows reads that end as a pin connection, and a window that holds none of
# the pin's access points then stops with DRT-1231 (R6's ECO route). Such
# nets lose their wires. The pin test uses the pin's bounding box. Returns
# the count.
proc destroy_cut_pin_wires {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "destroy_cut_pin_wires: the database has no gcell grid"
  }
  set x_lines [dict create]
  foreach x [$grid getGridX] {
    dict set x_lines $x 1
  }
  set y_lines [dict create]
  foreach y [$grid getGridY] {
    dict set y_lines $y 1
  }

  set decoder [odb::dbWireDecoder]
  set dirty {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }

    # Truncated ends on a gcell line
    set ends {}
    set layer ""
    set previous {}
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
          || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set layer [$decoder getLayer]
        set previous {}
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        if {$op == $odb::dbWireDecoder_POINT} {
          set point [concat [$decoder getPoint] {{}}]
        } else {
          set point [$decoder getPoint_ext]
        }
        if {[llength $previous]} {
          lassign $previous x0 y0 ext0
          lassign $point x1 y1 ext1
          if {$y0 == $y1 && $x0 != $x1} {
            if {$ext0 eq "0" && [dict exists $x_lines $x0]} { lappend ends $layer $x0 $y0 }
            if {$ext1 eq "0" && [dict exists $x_lines $x1]} { lappend ends $layer $x1 $y1 }
          } elseif {$x0 == $x1 && $y0 != $y1} {
            if {$ext0 eq "0" && [dict exists $y_lines $y0]} { lappend ends $layer $x0 $y0 }
            if {$ext1 eq "0" && [dict exists $y_lines $y1]} { lappend ends $layer $x1 $y1 }
          }
        }
        set previous $point
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
        if {$op == $odb::dbWireDecoder_TECH_VIA} {
          set via [$decoder getTechVia]
        } else {
          set via [$decoder getVia]
        }
        if {[$via getBottomLayer] eq $layer} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        set previous [lreplace $previous 2 2 {}]
      }
    }

    # Ends on a pin of the net
    foreach {end_layer x y} $ends {
      set pin [pin_at $net $end_layer $x $y]
      if {$pin ne ""} {
        puts "cut wire on a pin: [$net getName] at ([$block dbuToMicrons $x],\
          [$block dbuToMicrons $y]) [$end_layer getName] on $pin"
        lappend dirty $net
        break
      }
    }
  }

  foreach net $dirty {
    odb::dbWire_destroy [$net getWire]
  }
  puts "nets with a wire cut on a pin: [llength $dirty]"
  return [llength $dirty]
}

# Pin of the net with a shape on the layer and the point in its bounding box
proc pin_at {net layer x y} {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] eq $layer} {
          return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer && $x >= [$box xMin] && $x <= [$box xMax]
            && $y >= [$box yMin] && $y <= [$box yMax]} {
          return "PIN/[$bterm getName]"
        }
      }
    }
  }
  return ""
}
