source [file join [file dirname [file normalize [info script]]] .. common.tcl]
source $flow_dir/clock.tcl
set stage_input $results_dir/place.odb

# The trunk is built and balanced with the slow corner's libraries alone,
# where the partition's own insertion was measured; the fast corner's come
# in for repair.
set corners SS
source $flow_dir/rtr_slice/setup.tcl
set_block_layers
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set trunk_master BUFx24_ASAP7_75t_L
set tap_master BUFx12f_ASAP7_75t_L
set delay_master BUFx2_ASAP7_75t_R
set repeater_pitch 100.0

# geometry
set partitions {}
set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rtr_port"} {
    regexp {u_port_(.*)$} [$inst getName] -> port
    dict set partitions $port [get_pins [$inst getName]/core_clk]
    set partition_top [expr {max($partition_top, double([[$inst getBBox] yMax]) / $dbu)}]
  }
}
set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set channel_y [expr {($partition_top + $core_top) / 2.0}]
set entry [[$block findBTerm core_clk] getBBox]
set entry_x [expr {([$entry xMin] + [$entry xMax]) / 2.0 / $dbu}]
set root_y [expr {$core_top - 4 * $row_height}]

set core_mux ""
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports core_clk]]] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_macro]} {
    set core_mux $cell
  }
}
set cfg_mux [get_cells -of_objects [lindex [get_pins -of_objects [get_nets -of_objects [get_ports cfg_clk]]] 0]]
# The clock muxes stand outside the trees that the tree builder sizes: they
# are taken to LVT as the trees' cells are.
foreach mux [list $core_mux $cfg_mux] {
  set inst [$block findInst [get_full_name $mux]]
  regsub {_75t_[RLS]+$} [[$inst getMaster] getName] {_75t_L} lvt
  $inst swapMaster [[ord::get_db] findMaster $lvt]
}
set region_gates [dict create u_ring_gate.u_icg ring u_buffer.u_region_gate.u_icg buffer u_host.u_gate.u_icg host]

# trunk
# The core clock enters mid north edge into one root buffer. Repeaters run
# west and east along the north channel up to 100 um apart, and each
# partition's tap hangs off the last repeater before its clock pin. The
# centre's tap is the top's clock mux under the root, with the regional
# gates of the ring, the turn buffers and the host beside it.
set root [insert_buffer -buffer_cell $trunk_master -net core_clk -location [list $entry_x $root_y] \
  -buffer_name clk_trunk_root -net_name clk_trunk_root]
set trunk [list $root]
foreach side {west east} {
  set pins {}
  set far 0.0
  dict for {port pin} $partitions {
    set x [lindex [pin_location $pin] 0]
    if {($side eq "west") == ($x < $entry_x)} {
      lappend pins [list $pin $x]
      set far [expr {max($far, abs($x - $entry_x))}]
    }
  }
  set count [expr {int(ceil($far / $repeater_pitch))}]
  set step [expr {($side eq "west" ? -1 : 1) * $far / $count}]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$entry_x + $index * $step}]
    set loads {}
    foreach item $pins {
      if {abs([lindex $item 1] - $entry_x) >= abs($x - $entry_x) - 1.0} {
        lappend loads [lindex $item 0]
      }
    }
    lappend trunk [insert_buffer -buffer_cell $trunk_master -load_pins $loads -location [list $x $channel_y] \
      -buffer_name clk_trunk_${side}_$index -net_name clk_trunk_${side}_$index]
  }
}
dict for {port pin} $partitions {
  lassign [pin_location $pin] x y
  lappend trunk [insert_buffer -buffer_cell $tap_master -load_pins $pin -location [list $x $channel_y] \
    -buffer_name clk_tap_$port -net_name clk_tap_$port]
}

# centre tap
# The top's clock mux stands under the root behind a tap buffer of its own,
# with the regional gates of the ring, the turn buffers and the host beside
# it. The centre's delay goes ahead of that buffer.
set centre [list $entry_x [expr {$root_y - 2 * $row_height}]]
set root_net [get_full_name [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]]]
set mux_root_pins [lmap pin [get_pins -of_objects $core_mux -filter "direction == input"] {
  expr {[get_full_name [get_nets -of_objects $pin]] eq $root_net ? $pin : [continue]}
}]
set centre_tap [insert_buffer -buffer_cell $tap_master -load_pins $mux_root_pins -location $centre \
  -buffer_name clk_tap_centre -net_name clk_tap_centre]
foreach cell [concat [list [get_full_name $core_mux]] [dict keys $region_gates]] {
  [$block findInst $cell] setLocation [expr {round([lindex $centre 0] * $dbu)}] [expr {round([lindex $centre 1] * $dbu)}]
}
detailed_placement
set_dont_touch $trunk

# centre tree
# The tree below the mux is built as one, so that its free branches are
# balanced against the gated ones, while the core clock itself is held off
# so that the trunk is kept as placed. The SDCs' clocks come back after.
set mux_out [get_pins -of_objects $core_mux -filter "direction == output"]
delete_clock [get_clocks core_clk]
create_clock -name centre -period 888.889 $mux_out

# Each link clock runs from its port straight to one partition pin. A root
# buffer there adds its delay to the partition's link budgets, so the link
# clocks are held off the tree builder.
delete_clock [get_clocks {*_rx_clk *_tx_clk}]
set_cts_config -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -max_skew 30 -sink_clustering_size 32 -sink_clustering_max_diameter 50
delete_clock [get_clocks centre]
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
detailed_placement

# balance
# Every group of leaves is brought to the latest one, which is a far
# partition's: its tap arrival plus the insertion inside the partition
# that the partition's own run measured. The centre's delay goes ahead of
# the top's mux, a partition's between its tap and its pin, and cfg_clk's
# ahead of its own mux.
set partition_insertion [read_latency $::env(PARTITION_LATENCY) core_clk]
set roots [dict create [get_full_name $core_mux] centre [get_full_name $cfg_mux] cfg]
proc group_latencies {} {
  global partitions partition_insertion roots core_mux
  # The trunk's long runs are routed on M6 and M7, and the estimate takes
  # every wire at the platform's average signal resistance, nearly three
  # times M6's (layout D8: far partition pins at 311.6 ps estimated, 224 to
  # 230 ps routed). The clock wire setting does not reach these nets.
  set_wire_rc -layer M6
  estimate_parasitics -placement
  # pin properties keep arrivals from before the edit until they are invalidated
  sta::arrivals_invalid
  set latency {}
  dict for {port pin} $partitions {
    dict set latency $port [expr {[get_property $pin arrival_max_rise] + $partition_insertion}]
  }
  dict for {group pins} [clock_groups core_clk $roots] {
    if {$group ne "other"} {
      dict set latency $group [mean_arrival $pins]
    }
  }
  dict set latency cfg [mean_arrival [dict get [clock_groups cfg_clk $roots] cfg]]
  set_kit_parasitics
  return $latency
}

# the centre tap's input, and cfg_clk's first cell, found before any delay goes ahead of them
set mux_clock_pins [get_pins [get_full_name $centre_tap]/A]
set cfg_clock_pins [get_pins -of_objects [get_nets -of_objects [get_ports cfg_clk]] -filter "direction == input"]

proc balance {latency units target} {
  global partitions core_mux delay_master round mux_clock_pins cfg_clock_pins
  set steps {}
  dict for {group value} $latency {
    dict set steps $group [expr {max(0, int(floor(($target - $value) / [dict get $units $group])))}]
  }
  dict for {port pin} $partitions {
    if {[dict get $steps $port] > 0} {
      insert_delay clk_delay_${round}_$port $delay_master [dict get $steps $port] $pin [pin_location $pin]
    }
  }
  if {[dict get $steps centre] > 0} {
    insert_delay clk_delay_${round}_centre $delay_master [dict get $steps centre] $mux_clock_pins [pin_location [lindex $mux_clock_pins 0]]
  }
  if {[dict get $steps cfg] > 0} {
    set loads [get_pins -of_objects [get_nets -of_objects [lindex $cfg_clock_pins 0]] -filter "direction == input"]
    insert_delay clk_delay_${round}_cfg $delay_master [dict get $steps cfg] $loads [pin_location [lindex $cfg_clock_pins 0]]
  }
  return $steps
}

# Rounds until every group is within one delay buffer of the latest one as
# first measured, each round short of the target rather than past it. A
# delay buffer's delay depends on where it stands, so each round takes it
# from what the round before measured in that group.
set latency [group_latencies]
puts "clock groups before balancing: $latency"
set units {}
foreach group [dict keys $latency] {
  dict set units $group 25.0
}
set target [tcl::mathfunc::max {*}[dict values [dict remove $latency cfg]]]
for {set round 0} {$round < 4} {incr round} {
  set steps [balance $latency $units $target]
  detailed_placement
  set measured [group_latencies]
  puts "clock groups after round $round: $measured"
  dict for {group count} $steps {
    set gained [expr {[dict get $measured $group] - [dict get $latency $group]}]
    if {$count > 0 && $gained > 0} {
      dict set units $group [expr {$gained / $count}]
    }
  }
  set latency $measured
}

# port budgets and repair
set ::clock_tree_built 1
read_level_liberty FF
read_scenes $libraries

# The centre's tree was built on a clock of its own, so repair would take it
# for logic and resize it. Every cell that drives a clock is kept as built.
set clock_cells {}
foreach cell [get_cells *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      lappend clock_cells $cell
      break
    }
  }
}
puts "cells of the clock network kept as built: [llength $clock_cells]"
set_dont_touch $clock_cells

# Their nets too: layout C's repair on global routes took the trunk's
# 100 um runs for long wires and put slow buffers into them, which made the
# partitions' leaves 150 ps later than the top's after routing.
set clock_nets [get_nets -of_objects [get_pins -of_objects $clock_cells -filter "direction == output"]]
puts "nets of the clock network kept as built: [llength $clock_nets]"
set_dont_touch $clock_nets
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 6
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_clock_skew > $results_dir/cts.skew
report_stage cts
write_stage cts
