source [file join [file dirname [file normalize [info script]]] .. common.tcl]
source $flow_dir/scan.tcl
set stage_input $results_dir/floorplan.odb
source $flow_dir/rtr_slice/setup.tcl
set_block_layers

# scan_en is left free here, so that repair builds its buffer tree; the
# sign-off modes hold it by case analysis
unset_case_analysis [get_ports scan_en]

# Ring lanes between neighbouring partitions, and the loops at the far ends,
# run straight across a channel from pin to facing pin. They stay
# unbuffered, since the channels hold no rows.
set lanes 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getBTerms]] > 0 || [$net isSpecial]} {
    continue
  }
  set iterms [$net getITerms]
  set between_blocks [expr {[llength $iterms] > 1}]
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set between_blocks 0
    }
  }
  if {$between_blocks} {
    $net setDoNotTouch 1
    incr lanes
  }
}
puts "unbuffered lanes between partitions: $lanes"

# The top's own chains are the scan ports that no partition drives, taken
# before placement buffers the partitions' outputs.
set chains {}
foreach name [port_names scan_out*] {
  set driver [[[[ord::get_db_block] findBTerm $name] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
    regexp {\[([0-9]+)\]} $name -> bit
    lappend chains $bit
  }
}
if {[llength $chains] != 8} {
  error "the top should own eight scan chains, found [llength $chains]: $chains"
}

global_placement -timing_driven -density 0.62

scan_stitch $chains 10.8 DLLx1_ASAP7_75t_R BUFx2_ASAP7_75t_R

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
