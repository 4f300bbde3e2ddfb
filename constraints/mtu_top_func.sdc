# mtu_top, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
# The setup margin is specified for core_clk, and fabric_clk takes the same.
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls off: the clock muxes pass core_clk and fabric_clk, the reset
# synchronizers drive the resets, and the scan flops take their functional
# inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan clocks are held low in this mode. They reach only the clock muxes,
# which test_mode already closes, and this keeps them out of the input delay
# check.
set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

# The tester holds scan_in low in this mode too, and scan_en keeps it out of
# the flops anyway.
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/mtu_top_common.tcl

# Fabric and core crossings
# The clocks are asynchronous. Each crossing is a two-flop synchronizer or a
# descriptor that is held while its request crosses, so the data path is
# bounded by one core period rather than cut, and its hold check is false.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Memory channels (core_clk)
set core [at_mean_arrival core_clk]
set channel_inputs [get_ports -filter "direction == input" {rd_* wr_*}]
set channel_outputs [get_ports -filter "direction == output" {rd_* wr_*}]
set_input_delay {*}$core -max 560 $channel_inputs
set_input_delay {*}$core -min 0 $channel_inputs
set_output_delay {*}$core -max 560 $channel_outputs
set_output_delay {*}$core -min 0 $channel_outputs

# Scan chain ends (core_clk)
# scan_out still follows the last flop of its chain, so it keeps the channel
# budget.
set_output_delay {*}$core -max 560 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# AHB-Lite slave (fabric_clk)
set fabric [at_mean_arrival fabric_clk]
set host_inputs [get_ports -filter "direction == input" ahb_*]
set host_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 1100 $host_inputs
set_input_delay {*}$fabric -min 0 $host_inputs
set_output_delay {*}$fabric -max 1100 $host_outputs
set_output_delay {*}$fabric -min 0 $host_outputs

# Asynchronous resets
# Assertion is asynchronous and release goes through each domain's
# synchronizer, so the path from the port is bounded by one core period and
# has no hold check. The zero input delay only names the port's domain.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fabric_clk [get_ports fabric_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
