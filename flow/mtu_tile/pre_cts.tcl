# mtu_tile before the clock tree

# The platform estimates clock wires at its average layer (51 ohm/um), while
# the tree is routed on M4 to M6. With M5's resistance the tree builder
# balances the gated and free branches closer.
set_wire_rc -clock -layer M5
