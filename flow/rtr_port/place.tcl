source [file join [file dirname [file normalize [info script]]] .. common.tcl]
source $flow_dir/scan.tcl
set stage_input $results_dir/floorplan.odb
source $flow_dir/rtr_port/setup.tcl
set_block_layers

# scan_en is left free here, so that repair builds its buffer tree; the
# sign-off modes hold it by case analysis
unset_case_analysis [get_ports scan_en]

global_placement -timing_driven -density 0.62

# eight chains, cut across the serpentine of each clock tree
scan_stitch {0 1 2 3 4 5 6 7} 10.8 DLLx1_ASAP7_75t_R BUFx2_ASAP7_75t_R

# Port buffers part the logic from the top's wires and set the drive that
# the top sees on every output.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell BUFx4f_ASAP7_75t_R

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage place
write_stage place
