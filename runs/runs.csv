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
