# mtu_top power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 rails, M5 and M6 straps for the top's own cells and the SRAMs,
# M7 straps that also cross the tiles, and an M8 and M9 mesh that carries
# power only and takes the bumps.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.0 -extend_to_boundary

# Each rail pair takes a V1 cut every 0.288 um rather than pdngen's densest
# array: the router copies every grid shape into each of its workers, and
# in a trial on the west strip this took 26% off a pass's memory growth
# with the same violations. The M2 to M5 stacks land their M3 and M4 pads
# on the routing grid, where R3's route left 1,293 violations at the
# off-grid pads (a trial's first pass: M3 spacing 32 to 5).
add_pdn_connect -grid top -layers {M1 M2} -cut_pitch {0.288 0.288}
add_pdn_connect -grid top -layers {M2 M5} -ongrid {M3 M4}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default V6 and V8 arrays break the deck's cut spacing, so both
# connections get an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles
# A tile's supply pins are its M6 straps. The top's M7 straps run over the
# tile and land on them.
define_pdn_grid -name tile -macro -cells mtu_tile -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}

# Page buffers
# The SRAM's supply pins are M4 bars across its full width, which the top's
# M5 straps cross.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
