source [file join [file dirname [file normalize [info script]]] common.tcl]
set stage_input $results_dir/final.odb
set ::clock_tree_built 1
set design $::env(DESIGN_NAME)
source $flow_dir/$design/setup.tcl
set_propagated_clock [all_clocks]
read_spef $results_dir/final.spef

# One corner per session, from an SDC without the driving cells, because a
# view written with several corners loaded, or with the clock port's driver
# counted into every arc, hides hold misses at the level above. Each corner
# is written from the functional SDC and, in a session of its own, from the
# shift SDC (VIEW_MODE=shift); scripts/scan_view_arcs.py then gives the
# functional view the scan ports' arcs of the shift view.
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set raw_dir $results_dir/views_raw
file mkdir $raw_dir
write_timing_model -library_name ${design}_[corner_name $corner] -cell_name $design $raw_dir/${design}_[corner_name $corner]_$mode.lib
if {$corner eq "SS" && $mode eq "func"} {
  set views_dir $results_dir/views
  file mkdir $views_dir
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  write_sdc -no_timestamp $views_dir/$design.sdc
}
