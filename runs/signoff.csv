name,figure,value
mtu_tile,bench_latency,11
mtu_tile,bench_sustained_rate,3.674
mtu_tile,bench_workload_end_ns,1026.2
mtu_tile,bench_workload_rate,3.884
mtu_tile,bench_workload_start_ns,7.5
mtu_tile,cell_area_um2,9389.81
mtu_tile,core_area_um2,16306.3
mtu_tile,die_area_um2,16956.7
mtu_tile,excepted_endpoints,0
mtu_tile,exceptions,6
mtu_tile,hold_slack_ns,0.007029
mtu_tile,period_ns,1.25
mtu_tile,power_mw,20.5397
mtu_tile,setup_slack_ns,0.081761
mtu_tile,synth_cells,43513
mtu_tile,timed_endpoints,90339
mtu_tile,wire_length_um,343179
mtu_top,bench_cycles,2135
mtu_top,bench_sustained_rate,3.298
mtu_top,bench_workload_end_ns,3418
mtu_top,bench_workload_rate,3.837
mtu_top,bench_workload_start_ns,749
mtu_top,cell_area_um2,24709
mtu_top,core_area_um2,225682
mtu_top,die_area_um2,230236
mtu_top,excepted_endpoints,1136
mtu_top,exceptions,20
mtu_top,hold_slack_ns,0.002631
mtu_top,max_delays_ns,1.25
mtu_top,period_ns,1.25
mtu_top,power_mw,402.615
mtu_top,setup_slack_ns,0.006669
mtu_top,synth_cells,101682
mtu_top,timed_endpoints,235263
mtu_top,wire_length_um,1.31517e+06
