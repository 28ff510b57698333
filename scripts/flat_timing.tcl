set platform_dir $::env(FLAT_PLATFORM)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)

proc input {name} {
  set path $::env($name)
  if {![file exists $path]} {
    error "no file $path ($name)"
  }
  return $path
}

# libraries of one corner
# The SRAM models are typical only, and the SDC derates them for the corners.
foreach threshold {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${threshold}_${corner}_nldm_2*]] 0]
  }
}
foreach sram {fakeram7_64x256 fakeram7_64x28} {
  read_liberty $platform_dir/lib/NLDM/$sram.lib
}

# both levels' netlists
read_verilog [input FLAT_PORT_NETLIST]
read_verilog [input FLAT_TOP_NETLIST]
link_design rtr_slice

# Modules missing from the netlists are linked as empty boxes with only a
# warning, so every leaf other than a tap, fill or decap must have a cell.
set copies {}
set boxes {}
set leaves {}
foreach inst [get_cells -hierarchical *] {
  set name [get_full_name $inst]
  if {[get_property $inst is_hierarchical]} {
    if {[get_property $inst ref_name] eq "rtr_port"} {
      lappend copies $name
    }
  } elseif {[$inst liberty_cell] ne "NULL"} {
    dict incr leaves [expr {[regexp {^([^/]+)/} $name -> copy] ? $copy : "top"}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $inst ref_name]]} {
    dict incr boxes [get_property $inst ref_name]
  }
}
if {[dict size $boxes]} {
  error "cells without a model: $boxes"
}
if {[llength $copies] != 4} {
  error "expected four copies of rtr_port, found [llength $copies]: $copies"
}

# parasitics, the partition's once for each copy
read_spef [input FLAT_TOP_SPEF]
foreach copy $copies {
  read_spef -path $copy [input FLAT_PORT_SPEF]
}

# A SPEF whose names do not match, or a copy read under the wrong path, is
# only seen as drivers without parasitics. Nets that are dangling or held
# constant may lack them, so a level fails only past a tenth of its cells.
set unannotated_file [file rootname $report].unannotated
report_parasitic_annotation -report_unannotated > $unannotated_file
set unannotated {}
set file [open $unannotated_file]
while {[gets $file line] >= 0} {
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    dict incr unannotated [expr {[regexp {^([^/]+)/.*/} $pin -> copy] && $copy in $copies ? $copy : "top"}]
  }
}
close $file
dict for {part cells} $leaves {
  set missing [expr {[dict exists $unannotated $part] ? [dict get $unannotated $part] : 0}]
  puts "$part: $missing drivers without parasitics, $cells cells"
  if {$missing > 0.1 * $cells} {
    error "$part has $missing drivers without parasitics for $cells cells"
  }
}

# The SDC takes its port delays from the tree's mean arrival, as in
# sign-off, once the tree is marked as built.
set ::clock_tree_built 1

# The top is signed off through the partition's Liberty views, which hide
# the partitions' registers, so its host and register budgets count from the
# mean arrival at the top's own registers. The flat run keeps that
# reference, where the helper would take the mean over every register of the
# flat netlist, 300 to 400 ps later. The SDC sources the helper, so the
# narrower mean is put in after it. The link budgets count from the clock's
# edge at the pin in the SDC itself.
proc top_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set top {}
  dict for {pin corners} $pins {
    if {![string match u_port_*/* [sta::get_full_name $pin]]} {
      dict set top $pin $corners
    }
  }
  if {![dict size $top]} {
    return [list -clock $name]
  }
  set times {}
  dict for {pin corners} $top {
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  set means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set nearest ""
  set nearest_off Inf
  foreach pin [dict keys $top] {
    set off 0.0
    dict for {corner time} [dict get $top $pin] {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    if {$off < $nearest_off} {
      set nearest_off $off
      set nearest $pin
    }
  }
  puts "port reference of $name: [sta::get_full_name $nearest]"
  return [list -clock $name -reference_pin $nearest]
}
rename source source_file
proc source {args} {
  set result [uplevel 1 [list source_file {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl"} {
    rename at_mean_arrival {}
    interp alias {} at_mean_arrival {} top_mean_arrival
    set ::top_reference 1
  }
  return $result
}
read_sdc [input FLAT_SDC]
if {![info exists ::top_reference]} {
  error "the SDC did not source the sign-off helper, so its port budgets keep the flat mean"
}
read_sdc [input FLAT_CROSSINGS_SDC]
set_propagated_clock [all_clocks]

# results
set file [open $report w]
puts $file "flat timing of rtr_slice, mode $mode, corner $corner"
close $file
set figures {}
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  if {abs($worst) > 1e-3} {
    error "no $check path is timed in mode $mode"
  }
  set worst [sta::time_sta_ui $worst]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  lappend figures $check $worst $total
  report_checks -path_delay $side -group_path_count 5 -format full_clock -digits 1 >> $report
}

# link ports alone, for the budget row of the README
if {$mode eq "func"} {
  set link_inputs [get_ports {*_rx_valid *_rx_flit* *_tx_ready *_tx_credit*}]
  set link_outputs [get_ports {*_rx_ready *_rx_credit* *_rx_up *_tx_valid *_tx_flit* *_tx_sender_up}]
  foreach {side check} {max setup min hold} {
    foreach {direction ports} [list in [list -from $link_inputs] out [list -to $link_outputs]] {
      set path [lindex [find_timing_paths {*}$ports -path_delay $side -group_path_count 1 -sort_by_slack] 0]
      if {$path eq ""} {
        error "no $check path $direction of the link ports in mode $mode"
      }
      puts [format "link ports %-3s %-5s %-5s worst %8.1f ps at %s" $direction $corner $check \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}

set faults 0
foreach {check worst total} $figures {
  set line [format "%-6s %-5s %-5s WNS %8.1f ps  TNS %10.1f ps" $mode $corner $check $worst $total]
  if {$worst < 0} {
    puts "FAULT: $line"
    incr faults
  } else {
    puts "pass: $line"
  }
}
if {$faults} {
  exit 1
}
