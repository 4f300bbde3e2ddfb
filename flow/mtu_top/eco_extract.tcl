# mtu_top ECO: parasitics of the routed database, in a session that writes
# no database
#
# extract_parasitics rewrites every wire of the database it reads and drops
# the router's patches (R3's route: 229,069 patches before, none after). A
# database written after it loses them, and a route that keeps those wires
# starts from a broken layout: that was the 1.56 and 1.59 million
# violations when runs E1 and E5 kept the untouched wires. The ECO sessions
# read this SPEF instead.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source [file join [file dirname [info script]] eco_common.tcl]
rename_instance_nets
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
