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

# A partition output that leaves the die and also feeds the top's own logic
# gets a buffer for the top's loads at the partition's pin, and the wire to
# the port is kept as it is, so that the link budget pays for the pin alone.
# The buffer goes back to the pin after global placement.
set block [ord::get_db_block]
set isolated {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] ${name}_top_buffer]
  set top_net [odb::dbNet_create $block ${name}_top]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $top_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $top_net
  $net setDoNotTouch 1
  lappend isolated [list $buffer $driver]
}
puts "partition outputs kept apart from the top's loads: [llength $isolated]"

global_placement -timing_driven -density 0.62
foreach item $isolated {
  lassign $item buffer driver
  set box [$driver getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

scan_stitch $chains 10.8 DLLx1_ASAP7_75t_R BUFx2_ASAP7_75t_R

# scan_mode is held constant in both modes, so repair passes its net by; with
# its case analysis lifted for one pass it gets buffers like any long net.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage place
write_stage place
