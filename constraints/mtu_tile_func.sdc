# mtu_tile, functional mode (ps, fF)

# Core clock
create_clock -name core_clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test controls off: the scan flops take their functional inputs and the
# clock gates follow their functional enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Boundary
# The scan ports carry no test data here and get the functional budget.
set tile_clock core_clk
set data_budget 750
set scan_budget 750
source constraints/mtu_tile_ports.tcl
