run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
port_supply_open,rtr_port,place,30.5,0.0,21.3,,,5289.9
port_place,rtr_port,place,34.3,0.0,30.1,0,,5325.4
slice_strips_narrow,rtr_slice,place,22.3,0.0,39.9,46768,,14924.1
slice_strips_thirds,rtr_slice,place,7.7,0.0,40.2,51785,,14743.1
slice_outline_taller,rtr_slice,place,-9.2,-60.2,40.3,25221,,14639.7
slice_vn_regions,rtr_slice,place,-922.8,-926863.4,39.7,142330,,15304.5
slice_place,rtr_slice,place,32.9,0.0,-6.3,54369,,15053.0
slice_place_resynthesized,rtr_slice,place,1.6,0.0,-6.2,56445,,15189.9
slice_read_select,rtr_slice,place,12.2,0.0,-6.4,19077,,15291.5
slice_stagger,rtr_slice,place,-4.6,-11.1,-6.5,3294,,15508.4
slice_fence_registers_at_pins,rtr_slice,place,-35.9,-9071.3,-6.5,13981,,15623.9
slice_fence_middle_and_pins,rtr_slice,place,7.4,0.0,-6.4,7619,,15222.1
slice_fence_queue_control,rtr_slice,place,-80.7,-154.9,-6.4,3231,,14625.9
slice_halo_4,rtr_slice,place,-20.6,-689.5,-6.5,1504,,15635.9
slice_halo_6,rtr_slice,place,-43.0,-2389.5,-6.4,760,,15820.3
slice_halo_8,rtr_slice,place,-42.6,-524.3,-6.4,207,,16137.6
slice_old_floorplan_resynthesized,rtr_slice,place,-135.1,-5438.8,-6.4,14247,,15660.5
slice_congestion,rtr_slice,place,-131.7,-78958.1,-6.4,2442,,16317.8
slice_syndrome_in_strip,rtr_slice,place,-9.8,-161.2,-6.4,615,,15701.1
port_depth6,rtr_port,place,36.6,0.0,37.9,,,5472.3
port_first_route,rtr_port,route,-41.5,-4198.4,-28.9,0,0,6362.8
port_first_pass,rtr_port,final,-3.1,-3.1,13.9,0,0,6329.8
slice_first_route,rtr_slice,route,-408.3,-336799.6,-127.0,559,11885,16955.2
slice_first_pass,rtr_slice,final,-281.6,-225404.6,-42.5,559,11885,16955.2
slice_second_route,rtr_slice,route,-413.5,-208143.9,-72.8,526,37300,16590.6
slice_second_pass,rtr_slice,final,-306.1,-135796.3,-30.6,526,37300,16590.6
slice_ring_stations_a,rtr_slice,final,-218.6,-162596.3,24.7,0,30,16573.5
slice_ring_stations_b,rtr_slice,final,-182.3,-139835.7,19.6,0,254,16580.4
slice_closure_d1,rtr_slice,global_route,-6.8,-12.5,10.9,,,17210.0
slice_closure_d2,rtr_slice,final,-75.6,-206.4,6.2,0,0,16905.9
slice_closure_d3,rtr_slice,final,-60.4,-90.0,19.3,0,0,16877.7
slice_closure_d4,rtr_slice,final,7.3,0.0,22.5,0,0,17439.8
slice_closure_d5,rtr_slice,final,4.0,0.0,11.6,0,0,17107.2
slice_closure_d6,rtr_slice,final,-56.3,-56.3,19.3,0,0,16983.9
slice_closure_d7,rtr_slice,final,11.7,0.0,22.4,0,0,17361.5
slice_closure_d8,rtr_slice,final,20.5,0.0,11.6,0,0,17233.7
release_1_0_record,rtr_slice,final,20.5,0.0,11.6,0,0,17233.7
release_1_0_record,rtr_port,final,-3.1,-3.1,13.9,0,0,6329.8
slice_clock_d11,rtr_port,final,7.7,0.0,12.3,0,0,6183.8
slice_clock_d11,rtr_slice,final,19.1,0.0,15.6,0,0,17520.9
slice_scan_order_fast,rtr_slice,final,5.2,0.0,24.7,,,17199.5
slice_scan_domains_gated,rtr_slice,final,16.7,0.0,32.1,0,0,17263.5
record_d12,rtr_port,final,14.1,0.0,16.1,,0,6233.0
record_d12,rtr_slice,final,15.4,0.0,27.2,,0,17697.6
record_d13,rtr_port,final,11.0,0.0,9.7,,0,6212.6
record_d13,rtr_slice,final,31.5,0.0,15.8,,0,17654.1
