# mtu_tile, scan capture mode (ps, fF)

# Capture clock, with the core clock's setup uncertainty (same tree)
create_clock -name capture_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks capture_clk]
set_clock_uncertainty -hold 8 [get_clocks capture_clk]

# Capture: test mode stays on, scan_en is low, so the scan flops take their
# functional inputs for one clock.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Boundary
# The functional ports keep their functional budgets, which are the top's own
# path delays and do not scale with the test clock's period.
set tile_clock capture_clk
set data_budget 750
set scan_budget 2000
source constraints/mtu_tile_ports.tcl
