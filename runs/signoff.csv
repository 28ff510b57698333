name,figure,value
rtr_port,bench_idle_end_ns,3284.4
rtr_port,bench_idle_start_ns,2929.3
rtr_port,bench_port_flits_per_1000_cycles,888.4
rtr_port,bench_rx_ready_low_cycles,0
rtr_port,bench_workload_end_ns,2685.3
rtr_port,bench_workload_start_ns,685.3
rtr_port,cell_area_um2,6212.58
rtr_port,core_area_um2,9951.87
rtr_port,die_area_um2,10172.4
rtr_port,excepted_endpoints,13243
rtr_port,exceptions,23
rtr_port,hold_slack_ns,0.002722
rtr_port,max_delays_ns,1.38889
rtr_port,period_ns,0.888889
rtr_port,power_mw,14.4401
rtr_port,setup_slack_ns,0.013393
rtr_port,synth_cells,21207
rtr_port,timed_endpoints,35785
rtr_port,wire_length_um,260548
rtr_slice,bench_idle_end_ns,3284.4
rtr_slice,bench_idle_start_ns,2929.3
rtr_slice,bench_port_flits_per_1000_cycles,888.4
rtr_slice,bench_rx_ready_low_cycles,0
rtr_slice,bench_workload_end_ns,2685.3
rtr_slice,bench_workload_start_ns,685.3
rtr_slice,cell_area_um2,17654.1
rtr_slice,core_area_um2,92262.2
rtr_slice,die_area_um2,93185.1
rtr_slice,excepted_endpoints,22757
rtr_slice,exceptions,18
rtr_slice,hold_slack_ns,0.005214
rtr_slice,max_delays_ns,3.88889
rtr_slice,period_ns,0.888889
rtr_slice,power_mw,149.383
rtr_slice,setup_slack_ns,0.032608
rtr_slice,synth_cells,64941
rtr_slice,timed_endpoints,77517
rtr_slice,wire_length_um,1.20883e+06
