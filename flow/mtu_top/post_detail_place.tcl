# mtu_top after legalization: setup repair

# The stock flow repairs setup only after the clock tree. The port budgets
# and the drains' wide load enables are repaired here already, so that the
# placed database shows what the RTL leaves to do.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
