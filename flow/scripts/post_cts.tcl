# After the clock tree: constraints against the built tree, then timing repair

# The SDC's port budgets take a reference pin at the mean clock arrival once
# clock_tree_built is set. SDC_FILE is unset in this stage, so the design's
# config passes the SDC again as MTU_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(MTU_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
