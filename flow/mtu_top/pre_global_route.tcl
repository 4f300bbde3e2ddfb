# mtu_top before global routing: the tile's master from its current views

# The database keeps the tile's master as the floorplan read it, with all of
# M1 to M6 blocked over the tile. The tile's views from its clock tree stage
# on leave the planned M6 bands over the tile free for the top's routes, and
# without them global routing overflowed by about 19,000 over tile 0 and the
# north strip. The LEF in MTU_TILE_VIEWS is read as a library of its own,
# from a run-time copy under another file name, and every tile takes its
# master. Outline and pins are the same in both.
set lef $::env(OBJECTS_DIR)/mtu_tile_views.lef
file copy -force $::env(MTU_TILE_VIEWS)/mtu_tile.lef $lef
read_lef -library $lef

set master ""
foreach lib [[ord::get_db] getLibs] {
  if {[$lib getName] eq "mtu_tile_views"} {
    set master [$lib findMaster mtu_tile]
  }
}
if {$master eq "" || $master eq "NULL"} {
  error "no mtu_tile in $lef"
}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "mtu_tile" && [$inst getMaster] ne $master} {
    if {![$inst swapMaster $master]} {
      error "[$inst getName] did not take the master from $lef"
    }
    incr count
  }
}
puts "mtu_tile: $count tiles on the master from $lef"

# Clock routing layers
# The floorplan stage stored the platform's layers (clocks from M4), which
# MIN_CLK_ROUTING_LAYER changes only for a new floorplan.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Layer adjustments
# M2 and M3 hold the pin access and the grid's stack pads, and they held 81%
# of the violations that R3's detailed route left (1,547 and 1,883 of
# 4,246) at the platform's adjustment of 0.25 on every layer. More of their
# capacity is kept back here, so that the global route moves the rest up.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
