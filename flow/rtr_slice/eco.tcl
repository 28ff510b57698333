source [file join [file dirname [file normalize [info script]]] .. common.tcl]
set stage_input $results_dir/route.odb
set ::clock_tree_built 1
source $flow_dir/rtr_slice/setup.tcl
read_scenes $libraries
set_block_layers

# timing on extracted wires
set extract_options -allow_connection_faults
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_options
report_stage eco_start

# repair
# The top's last misses are mended on the routed design. Its incremental
# repair in the partition's manner (flow/eco.tcl) timed the top on wires
# estimated from the placement once its global routes were opened again: on
# layouts C and D1 it took out the repair buffers of the global-route stage,
# made setup worse (-5 ps to -37 ps on D1) and left some 230 link nets of the
# end partitions open. Where the tools bring a repair of routed designs that
# times on extracted wires and routes each round again (ECO_REPAIR_HOOK, set
# in tools/), that runs instead; it is given the same extraction rules,
# route limits and margins.
set route_limit {}
if {[info exists ::env(ROUTE_TIME_LIMIT)]} {
  set route_limit [list -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
}
set setup_margin 3
set hold_margin 2
remove_fillers
if {[info exists ::env(ECO_REPAIR_HOOK)]} {
  source $::env(ECO_REPAIR_HOOK)
} else {
  global_route -start_incremental -allow_congestion
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $results_dir/eco_drc.rpt -droute_end_iter 64 {*}$route_limit
}
filler_placement [kit_fillers]
check_placement
global_connect

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_options
report_stage eco
write_stage eco
