source [file join [file dirname [file normalize [info script]]] common.tcl]
set stage_input $results_dir/cts.odb
set ::clock_tree_built 1
source $flow_dir/$::env(DESIGN_NAME)/setup.tcl
read_scenes $libraries
set_block_layers

# global route
# A level whose global route still overflows goes on to detailed routing
# when its flow allows it, so that every later check runs, and its detailed
# routes get a time limit.
set allow_congestion {}
if {[info exists ::env(ROUTE_ALLOW_CONGESTION)]} {
  set allow_congestion -allow_congestion
}
set route_limit {}
if {[info exists ::env(ROUTE_TIME_LIMIT)]} {
  set route_limit [list -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
}
global_route -congestion_report_file $results_dir/route_congestion.rpt {*}$allow_congestion
estimate_parasitics -global_routing

# repair on global routes
# A level whose flow names ROUTE_SKIP_REPAIR goes to detailed routing as
# the clock tree stage left it: on the overflowing top the incremental
# repair ran for over half an hour without an end.
if {![info exists ::env(ROUTE_SKIP_REPAIR)]} {
  global_route -start_incremental {*}$allow_congestion
  repair_design
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin 4
  detailed_placement
  global_route -end_incremental -congestion_report_file $results_dir/route_congestion_incremental.rpt {*}$allow_congestion
  estimate_parasitics -global_routing
}
report_stage global_route
write_stage global_route

# detailed route
detailed_route -output_drc $results_dir/route_drc.rpt -droute_end_iter 64 {*}$route_limit
check_antennas -report_file $results_dir/route_antenna.rpt

# fill
# Each threshold's implant needs fillers of its own flavor beside it.
filler_placement [kit_fillers]
check_placement
global_connect
write_stage route
