# mtu_top, scan capture mode (ps, fF)

# Capture clock
# The tester drives all four scan clock ports from one aligned clock.
create_clock -name capture_clk -period 5000 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
# The setup margin is specified for core_clk, and capture_clk takes the same.
set_clock_uncertainty -setup 38 [get_clocks capture_clk]
set_clock_uncertainty -hold 8 [get_clocks capture_clk]

# Capture: the clock muxes pass the scan clocks, the reset ports drive the
# resets directly, and the scan flops take their functional inputs for one
# clock.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The functional clocks are held low in test mode. They reach only the clock
# muxes, which test_mode already closes, and this keeps them out of the input
# delay check.
set_case_analysis 0 [get_ports {core_clk fabric_clk}]

source constraints/mtu_top_common.tcl

# Ports
set capture [at_mean_arrival capture_clk]
set data_inputs [get_ports -filter "direction == input" {rd_* wr_* ahb_* scan_in[*] scan_en test_mode}]
set data_outputs [all_outputs]
set_input_delay {*}$capture -max 2000 $data_inputs
set_input_delay {*}$capture -min 0 $data_inputs
set_output_delay {*}$capture -max 2000 $data_outputs
set_output_delay {*}$capture -min 0 $data_outputs

# Asynchronous resets
# In test mode the ports drive the resets of every group directly. The path is
# bounded by one core period, as in the functional mode, and has no hold check
# because assertion is asynchronous. The zero input delay only names a clock.
set_input_delay 0 -clock capture_clk [get_ports {core_rst_n fabric_rst_n}]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
