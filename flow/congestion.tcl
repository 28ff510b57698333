source [file join [file dirname [file normalize [info script]]] common.tcl]
set stage_input $results_dir/place.odb
source $flow_dir/$::env(DESIGN_NAME)/setup.tcl
set_block_layers

# A global route of the placed design tells whether the floorplan routes.
# The database is not written back.
global_route -allow_congestion -verbose -congestion_report_file $results_dir/congestion.rpt
