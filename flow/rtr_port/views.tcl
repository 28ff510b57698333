source [file join [file dirname [file normalize [info script]]] .. common.tcl]
set stage_input $results_dir/place.odb
source $flow_dir/rtr_port/setup.tcl

# One corner per session, from an SDC without the driving cells, because a
# view written with several corners loaded, or with the clock port's driver
# counted into every arc, hides hold misses at the top.
set views_dir $results_dir/views
file mkdir $views_dir
estimate_parasitics -placement
write_timing_model -library_name rtr_port_[corner_name $corner] -cell_name rtr_port $views_dir/rtr_port_[corner_name $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/rtr_port.lef
}
