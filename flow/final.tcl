source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/clock.tcl
set stage_input $results_dir/eco.odb
set ::clock_tree_built 1
source $flow_dir/$::env(DESIGN_NAME)/setup.tcl
set_propagated_clock [all_clocks]

# extraction
# a layout routed with overflow is extracted in spite of its shorts
set extract_options {}
if {[info exists ::env(ROUTE_ALLOW_CONGESTION)]} {
  set extract_options -allow_connection_faults
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_options
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef

# timing at the slow corner on extracted wires
report_clock_skew > $results_dir/final.skew
write_latency $results_dir/final.latency
report_stage final

# hand-off netlist, without fill and taps
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $results_dir/final.v
write_stage final
