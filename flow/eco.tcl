source [file join [file dirname [file normalize [info script]]] common.tcl]
set stage_input $results_dir/route.odb
set ::clock_tree_built 1
source $flow_dir/$::env(DESIGN_NAME)/setup.tcl
read_scenes $libraries
set_block_layers

# timing on extracted wires
# A layout that was routed with overflow still has shorts, so its wires are
# extracted in spite of them; sign-off judges the faults.
set extract_options {}
if {[info exists ::env(ROUTE_ALLOW_CONGESTION)]} {
  set extract_options -allow_connection_faults
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_options
report_stage eco_start

# repair
# The last misses are mended on the routed design. Fill comes out first so
# that sized and new cells find room, and only the nets that they touch are
# routed again. A level whose flow names ROUTE_SKIP_REPAIR keeps its routed
# design as it is.
if {![info exists ::env(ROUTE_SKIP_REPAIR)]} {
  remove_fillers
  set allow_congestion {}
  if {[info exists ::env(ROUTE_ALLOW_CONGESTION)]} {
    set allow_congestion -allow_congestion
  }
  set route_limit {}
  if {[info exists ::env(ROUTE_TIME_LIMIT)]} {
    set route_limit [list -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
  }
  global_route -start_incremental {*}$allow_congestion
  repair_timing -setup -setup_margin 3
  repair_timing -hold -hold_margin 2
  buffer_bare_inputs BUFx4f_ASAP7_75t_R
  detailed_placement
  global_route -end_incremental {*}$allow_congestion
  detailed_route -output_drc $results_dir/eco_drc.rpt -droute_end_iter 64 {*}$route_limit
  filler_placement [kit_fillers]
  check_placement
  global_connect
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_options
report_stage eco
write_stage eco
