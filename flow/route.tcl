source [file join [file dirname [file normalize [info script]]] common.tcl]
set stage_input $results_dir/cts.odb
set ::clock_tree_built 1
source $flow_dir/$::env(DESIGN_NAME)/setup.tcl
read_scenes $libraries
set_block_layers

# global route
global_route -congestion_report_file $results_dir/route_congestion.rpt
estimate_parasitics -global_routing

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 4
detailed_placement
global_route -end_incremental -congestion_report_file $results_dir/route_congestion_incremental.rpt
estimate_parasitics -global_routing
report_stage global_route
write_stage global_route

# detailed route
detailed_route -output_drc $results_dir/route_drc.rpt -droute_end_iter 64
check_antennas -report_file $results_dir/route_antenna.rpt

# fill
# Each threshold's implant needs fillers of its own flavor beside it.
filler_placement [kit_fillers]
check_placement
global_connect
write_stage route
