# mtu_top after the taps: the clock muxes at the clock entry

# The floorplan script names the mux cells and the entry point. Each cell is
# set on the nearest free sites of the rows around that point and fixed, so
# that the four group trees start from one place.
source $::env(MTU_CLOCK_ENTRY)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $clock_entry_origin origin_x origin_y
set origin_x [expr {round($origin_x * $dbu)}]
set origin_y [expr {round($origin_y * $dbu)}]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $origin_x && [$box xMax] > $origin_x} {
    lappend rows [list [expr {abs([$box yMin] - $origin_y)}] $row]
  }
}
set rows [lmap item [lsort -integer -index 0 $rows] {lindex $item 1}]
if {![llength $rows]} {
  error "clock entry: no row crosses x = [expr {double($origin_x) / $dbu}] um"
}

# Occupied spans per row, from the taps and anything placed before
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

foreach name $clock_entry_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock entry: no instance $name"
  }
  set width [[$inst getMaster] getWidth]
  set placed 0
  foreach row $rows {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set y [$box yMin]
    set free 0
    set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    for {set x [expr {[$box xMin] + ($origin_x - [$box xMin]) / $site * $site}]} \
        {$x + $width <= [$box xMax]} {incr x $site} {
      set free 1
      foreach span $spans {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        break
      }
    }
    if {!$free} {
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    set placed 1
    break
  }
  if {!$placed} {
    error "clock entry: no free sites for $name"
  }
  puts [format "clock entry: %s at (%.3f, %.3f)" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
