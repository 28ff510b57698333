name,figure,value
rtr_port,bench_idle_end_ns,3273.8
rtr_port,bench_idle_start_ns,2918.7
rtr_port,bench_port_flits_per_1000_cycles,888.4
rtr_port,bench_rx_ready_low_cycles,0
rtr_port,bench_workload_end_ns,2683.6
rtr_port,bench_workload_start_ns,683.6
rtr_port,cell_area_um2,6183.82
rtr_port,core_area_um2,9940.26
rtr_port,die_area_um2,10161.9
rtr_port,excepted_endpoints,13206
rtr_port,exceptions,23
rtr_port,hold_slack_ns,0.004576
rtr_port,max_delays_ns,1.38889
rtr_port,period_ns,0.888889
rtr_port,power_mw,14.3027
rtr_port,setup_slack_ns,0.016993
rtr_port,synth_cells,21181
rtr_port,timed_endpoints,35752
rtr_port,wire_length_um,261415
rtr_slice,bench_idle_end_ns,3273.8
rtr_slice,bench_idle_start_ns,2918.7
rtr_slice,bench_port_flits_per_1000_cycles,888.4
rtr_slice,bench_rx_ready_low_cycles,0
rtr_slice,bench_workload_end_ns,2683.6
rtr_slice,bench_workload_start_ns,683.6
rtr_slice,cell_area_um2,17520.9
rtr_slice,core_area_um2,91787.7
rtr_slice,die_area_um2,92706.4
rtr_slice,excepted_endpoints,22673
rtr_slice,exceptions,18
rtr_slice,hold_slack_ns,0.004282
rtr_slice,max_delays_ns,3.88889
rtr_slice,period_ns,0.888889
rtr_slice,power_mw,148.516
rtr_slice,setup_slack_ns,0.020617
rtr_slice,synth_cells,62890
rtr_slice,timed_endpoints,77265
rtr_slice,wire_length_um,1.16755e+06
