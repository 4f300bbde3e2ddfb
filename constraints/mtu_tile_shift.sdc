# mtu_tile, scan shift mode (ps, fF)

# Shift clock, with the core clock's setup uncertainty (same tree)
create_clock -name shift_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

# Shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Boundary
# The functional ports keep their functional budgets, which are the top's own
# path delays and do not scale with the test clock's period.
set tile_clock shift_clk
set data_budget 750
set scan_budget 2000
source constraints/mtu_tile_ports.tcl
