# mtu_tile constraints for the implementation flow (ps, fF)

# Core clock
create_clock -name core_clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan_en and test_mode get no case analysis here, unlike the functional
# mode's SDC, so that the flow times the shift paths and repairs their hold.

# Boundary
set tile_clock core_clk
set data_budget 750
set scan_budget 750
source constraints/mtu_tile_ports.tcl

# scan_en switches only between shift and capture, on the 5 ns test clock,
# and the shift mode gives it 2 ns outside the tile. It is timed the same way
# here, over four core periods, instead of against the clock gates' early
# clock pins at 1.25 ns.
set_input_delay {*}$outside -max 2000 [get_ports scan_en]
set_multicycle_path 4 -setup -from [get_ports scan_en]
set_multicycle_path 3 -hold -from [get_ports scan_en]
