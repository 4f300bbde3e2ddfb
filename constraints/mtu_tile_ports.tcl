# mtu_tile boundary shared by the three modes (ps, fF)

# The mode's SDC sets tile_clock, data_budget and scan_budget after its
# clock and case analysis, and sources this file from the project's root.
# Every port is registered inside the tile, so a budget is the time spent
# outside the tile, counted from the mean clock arrival at its registers.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $tile_clock]

# Leaf ports (west)
set leaf_inputs [get_ports {leaf_valid[*] leaf_sel[*] leaf_eor[*] leaf_data[*]}]
set_input_delay {*}$outside -max $data_budget $leaf_inputs
set_input_delay {*}$outside -min 0 $leaf_inputs
set_output_delay {*}$outside -max $data_budget [get_ports {leaf_credit[*]}]
set_output_delay {*}$outside -min 0 [get_ports {leaf_credit[*]}]

# Output port (east)
set_input_delay {*}$outside -max $data_budget [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set out_outputs [get_ports {out_valid out_count[*] out_eor out_data[*]}]
set_output_delay {*}$outside -max $data_budget $out_outputs
set_output_delay {*}$outside -min 0 $out_outputs

# Reset (south)
set_input_delay {*}$outside -max $data_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan and test ports (south)
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max $scan_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
