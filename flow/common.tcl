set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results_dir $::env(RESULTS_DIR)
file mkdir $results_dir

set_thread_count $::env(NUM_CORES)

# slice geometry
# Both levels read these, since the partition's ring pins must meet the
# centre band of the top. Heights are whole rows of 0.27 um.
set row_height 0.27
set site_width 0.054
set slice_rows 452
set slice_margin 0.54
set south_gap_rows 6
set north_channel_rows 44
set partition_rows [expr {$slice_rows - $south_gap_rows - $north_channel_rows}]
set partition_margin 0.54
set sram_stack_height [expr {46.8 + 6.0}]
set ring_band_center [expr {$sram_stack_height + ($slice_rows * $row_height - 2 * $sram_stack_height) / 2.0}]
set ring_pin_center [expr {$ring_band_center - $south_gap_rows * $row_height}]

proc read_kit_lef {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}

# corner names of the views that sign-off reads
proc corner_name {corner} {
  return [dict get {SS slow FF fast TT typical} $corner]
}

proc kit_liberty {corner} {
  global platform_dir
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      lappend files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*]] 0]
    }
  }
  return $files
}

proc read_kit_liberty {corner} {
  foreach file [kit_liberty $corner] {
    read_liberty $file
  }
}

# modes and corners
# The stages after the clock tree time both modes at the slow and the fast
# corner, so that repair mends hold at the fast corner and in shift as well.
# libraries holds the files of each corner, read already.
proc read_scenes {libraries} {
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  foreach mode {func shift} {
    foreach corner [dict keys $libraries] {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
    }
  }
  foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  unset_case_analysis [get_ports scan_en]
}

proc set_kit_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl

  # The platform leaves M8 and M9 without resistance, which stops drop
  # analysis of a grid that uses them. These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # Clock wires are meant to be estimated on M5, where the trees are routed,
  # since the platform's average resistance is nearly three times that of
  # M5. The estimate does not use this setting (a probe of layout D8 gave the
  # same arrivals with it at M2, M5 or M6); the top's trunk balance sets the
  # wires itself (flow/rtr_slice/cts.tcl).
  set_wire_rc -clock -layer M5
}

# Cells that repair may not pick. The x4 flip-flop has no scan twin, the
# weakest drives crowd the pins, and SLVT is kept for synthesis so that its
# share stays under the cap. Scan flops and clock gates may be resized, since
# repair adds only buffers, but not to the DC gates, whose enable setup is
# three times that of the plain ones.
proc set_kit_dont_use {} {
  set_dont_use [get_lib_cells {DFFHQx4_* ICG*DC_* *x1p*_ASAP7* *xp*_ASAP7* *_SL}]
}

proc make_kit_tracks {} {
  global platform_dir
  source $platform_dir/openRoad/make_tracks.tcl
}

# ports by pattern, bus bits in index order
proc port_names {pattern} {
  set keyed {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      lappend keyed [list $base $index $name]
    } else {
      lappend keyed [list $name -1 $name]
    }
  }
  set names {}
  foreach item [lsort -index 0 [lsort -integer -index 1 $keyed]] {
    lappend names [lindex $item 2]
  }
  return $names
}

proc unplaced_ports {} {
  set names {}
  foreach name [port_names *] {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
      lappend names $name
    }
  }
  return $names
}

# spans that supply straps of a layer cover across their direction, in um
proc strap_spans {layer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {[[$box getTechLayer] getDirection] eq "VERTICAL"} {
          lappend spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
        } else {
          lappend spans [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
      }
    }
  }
  return $spans
}

# places along an edge
# Walks from start in steps of pitch and skips places within clearance of a
# strap, so that no pin is cut off from the core by a supply wire.
proc edge_positions {count start pitch blocked clearance} {
  set positions {}
  set position $start
  while {[llength $positions] < $count} {
    set free 1
    foreach span $blocked {
      if {$position > [lindex $span 0] - $clearance && $position < [lindex $span 1] + $clearance} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend positions $position
    }
    set position [expr {$position + $pitch}]
  }
  return $positions
}

# the same, centred on a point
proc centred_positions {count center pitch blocked clearance} {
  set positions [edge_positions $count $center $pitch $blocked $clearance]
  set span [expr {[lindex $positions end] - [lindex $positions 0]}]
  set steps [expr {round($span / 2.0 / $pitch)}]
  return [edge_positions $count [expr {$center - $steps * $pitch}] $pitch $blocked $clearance]
}

proc place_edge_pins {pins edge layer positions} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDefUnits]
  foreach pin $pins position $positions {
    switch $edge {
      south { set location [list $position [expr {double([$die yMin]) / $dbu}]] }
      north { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
      west { set location [list [expr {double([$die xMin]) / $dbu}] $position] }
      east { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
  }
}

# track of a layer nearest to a place along the edge
proc on_track {layer_name position} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  set target [expr {round($position * [$block getDefUnits])}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {double($best) / [$block getDefUnits]}]
}

proc standard_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {double($area) / $dbu / $dbu}]
}

# area of the rows between two abscissas, in um2
proc rows_area {left right} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set from [expr {max([$box xMin], $left * $dbu)}]
    set to [expr {min([$box xMax], $right * $dbu)}]
    if {$to > $from} {
      set area [expr {$area + double($to - $from) * [$box dy] / $dbu / $dbu}]
    }
  }
  return $area
}

proc write_stage {stage} {
  global results_dir
  write_db $results_dir/$stage.odb
  write_def $results_dir/$stage.def
}

# figures of one stage, one per line, for the run table
proc write_figures {stage figures} {
  global results_dir
  set file [open $results_dir/$stage.figures w]
  foreach {name value} $figures {
    puts $file "$name $value"
  }
  close $file
}

# timing and size of a placed stage
proc report_stage {stage} {
  global results_dir
  report_checks -path_delay max -group_path_count 10 -format full_clock -digits 1 > $results_dir/$stage.paths
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $results_dir/$stage.paths
  report_design_area > $results_dir/$stage.area
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDefUnits]
  set area [standard_cell_area]
  set rows [rows_area [expr {double([$die xMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}]]
  write_figures $stage [list \
    wns_ps [format %.1f [sta::worst_slack -max]] \
    tns_ps [format %.1f [sta::total_negative_slack -max]] \
    hold_wns_ps [format %.1f [sta::worst_slack -min]] \
    cell_area_um2 [format %.1f $area] \
    instances [llength [[ord::get_db_block] getInsts]] \
    utilization_pct [format %.1f [expr {100 * $area / $rows}]]]
}

# the one cell that a clock port drives
proc clock_entry_cell {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [$iterm getInst]
  }
  set cells [lsort -unique $cells]
  if {[llength $cells] != 1} {
    error "clock port $port_name drives [llength $cells] cells, not one"
  }
  return [lindex $cells 0]
}

# moves a cell next to a port's pin, inside the core; legalization follows
proc place_at_pin {inst port_name} {
  set block [ord::get_db_block]
  if {$inst eq "NULL"} {
    error "no cell to place at $port_name"
  }
  set pin [[$block findBTerm $port_name] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# decaps and fillers of every threshold, widest first
proc kit_fillers {} {
  set masters {}
  foreach vt {R L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend masters ${name}_ASAP7_75t_$vt
    }
  }
  return $masters
}

# An input whose net reaches anything but one buffer gets a buffer of its
# own, since repair may take the port buffer away while it mends a path.
proc buffer_bare_inputs {master} {
  set count 0
  foreach port [all_inputs] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
      continue
    }
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] == 0 || [sta::is_clock [lindex $pins 0]]} {
      continue
    }
    set cells [lsort -unique [lmap pin $pins {get_full_name [get_cells -of_objects $pin]}]]
    if {[llength $cells] == 1 && [string match BUF* [get_property [get_cells [lindex $cells 0]] ref_name]]} {
      continue
    }
    insert_buffer -buffer_cell $master -net [get_full_name $net] -buffer_name port_buffer -net_name port_buffer
    incr count
  }
  puts "inputs buffered again: $count"
}
