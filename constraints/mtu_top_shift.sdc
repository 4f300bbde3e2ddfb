# mtu_top, scan shift mode (ps, fF)

# Shift clocks
# Group g shifts on scan_clk<g>, and the four rising edges are a core period
# apart to spread the shift current.
for {set group 0} {$group < 4} {incr group} {
  set rise [expr {1250 * $group}]
  create_clock -name shift_clk$group -period 5000 -waveform [list $rise [expr {$rise + 2500}]] \
    [get_ports scan_clk$group]
}
# The setup margin is specified for core_clk, and the shift clocks take the same.
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift: the clock muxes pass the scan clocks, the reset ports drive the
# resets directly, every scan flop takes its scan input and every clock gate
# is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are held low in test mode. They reach only the clock
# muxes, which test_mode already closes, and this keeps them out of the input
# delay check.
set_case_analysis 0 [get_ports {core_clk fabric_clk}]

source constraints/mtu_top_common.tcl

# Channel and scan ports by group
# Every channel bus and both scan buses are packed over the four groups, so
# slice g of a bus belongs to group g and is timed on its shift clock.
set bits {}
foreach port [get_ports {rd_* wr_* scan_in[*] scan_out[*]}] {
  regexp {^(.+)\[(\d+)\]$} [get_full_name $port] -> bus bit
  dict lappend bits $bus $bit
}
set group_ports {}
dict for {bus indices} $bits {
  set width [expr {[llength $indices] / 4}]
  foreach bit $indices {
    dict lappend group_ports [expr {$bit / $width}] "$bus\[$bit\]"
  }
}

for {set group 0} {$group < 4} {incr group} {
  set shift [at_mean_arrival shift_clk$group]
  set names [dict get $group_ports $group]
  set inputs [get_ports -filter "direction == input" $names]
  set outputs [get_ports -filter "direction == output" $names]
  set_input_delay {*}$shift -max 2000 $inputs
  set_input_delay {*}$shift -min 0 $inputs
  set_output_delay {*}$shift -max 2000 $outputs
  set_output_delay {*}$shift -min 0 $outputs
}

# AHB-Lite slave and test controls (shift_clk0)
# In test mode the fabric domain runs on group 0's clock.
set shift [at_mean_arrival shift_clk0]
set host_inputs [get_ports -filter "direction == input" {ahb_* scan_en test_mode}]
set host_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$shift -max 2000 $host_inputs
set_input_delay {*}$shift -min 0 $host_inputs
set_output_delay {*}$shift -max 2000 $host_outputs
set_output_delay {*}$shift -min 0 $host_outputs

# Asynchronous resets
# In test mode the ports drive the resets of every group directly. The path is
# bounded by one core period, as in the functional mode, and has no hold check
# because assertion is asynchronous. The zero input delay only names a clock.
set_input_delay 0 -clock shift_clk0 [get_ports {core_rst_n fabric_rst_n}]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
