# mtu_tile power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 straps go midway between the M6 bands that the floorplan keeps free,
# one VDD and VSS pair in each gap, so they take their pitch and offset from
# the bands' routing blockages. pdngen takes the offset to the first strap's
# centre line.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
if {[llength $bands] < 2} {
  error "pdn: found [llength $bands] M6 bands, expected two or more"
}
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch [expr {double([lindex $bands 1 0] - [lindex $bands 0 0]) / $dbu}]
set gap_centre [expr {double([lindex $bands 0 1] + [lindex $bands 1 0]) / 2 / $dbu}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set m6_offset [expr {$gap_centre - ($m6_width + $m6_spacing) / 2 - $core_bottom}]

# Grid
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset -number_of_straps [expr {[llength $bands] - 1}]
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
