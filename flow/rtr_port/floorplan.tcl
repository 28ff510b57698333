source [file join [file dirname [file normalize [info script]]] .. common.tcl]
source $flow_dir/scan.tcl
source $flow_dir/rtr_port/setup.tcl

# outline
# The height is fixed by the slice, and the width follows from the cell
# area after the scan swap at the starting utilization. The die width is an
# odd number of half M5 pitches, so that the mirrored copies at the top keep
# their south and north pins on the top's tracks.
set utilization 0.52
set cell_area [expr {[standard_cell_area] + [scan_area_growth]}]
set die_height [expr {$partition_rows * $row_height}]
set core_height [expr {$die_height - 2 * $partition_margin}]
set core_sites [expr {int(ceil($cell_area / $utilization / $core_height / $site_width))}]
set core_width [expr {$core_sites * $site_width}]
set half_pitch 0.024
set die_width [expr {(2 * int(ceil(($core_width + 2 * $partition_margin) / (2 * $half_pitch))) + 1) * $half_pitch}]
set die_width [format %.3f $die_width]
set die_height [format %.3f $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $partition_margin $partition_margin [expr {$partition_margin + $core_width}] [expr {$die_height - $partition_margin}]]
make_kit_tracks
set_block_layers
puts "partition outline $die_width x $die_height um for $cell_area um2 of cells"

tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

source $flow_dir/rtr_port/pdn.tcl

# ring pins
# The ring ports sit on the east and west edges around the height of the
# top's centre band. Bit i of ring_far_out faces bit i of ring_center_in on
# the other edge, one M4 track apart from its return lane, so that the lanes
# run straight between neighbours and loop back tightly at the far end.
set far_pins {}
set center_pins {}
foreach out [port_names ring_far_out*] back [port_names ring_far_in*] {
  lappend far_pins $out $back
}
foreach in [port_names ring_center_in*] out [port_names ring_center_out*] {
  lappend center_pins $in $out
}
lappend far_pins ring_hold_out
lappend center_pins ring_hold_in
set ring_positions [centred_positions [llength $far_pins] [on_track M4 $ring_pin_center] 0.048 {} 0]
place_edge_pins $far_pins west M4 $ring_positions
place_edge_pins $center_pins east M4 $ring_positions

# link pins
# Receive and transmit take the west and east halves of the south edge, over
# the die's link ports. Each clock sits in the middle of its group.
set blocked [strap_spans M5]
set quarter [expr {$die_width / 4.0}]
foreach side {rx tx} center [list $quarter [expr {3 * $quarter}]] {
  set bus [port_names ${side}_flit*]
  set half [expr {[llength $bus] / 2}]
  set others {}
  foreach name [port_names ${side}_*] {
    if {[lsearch -exact $bus $name] < 0 && $name ne "${side}_clk"} {
      lappend others $name
    }
  }
  set pins [concat [lrange $bus 0 [expr {$half - 1}]] ${side}_clk $others [lrange $bus $half end]]
  place_edge_pins $pins south M5 [centred_positions [llength $pins] [on_track M5 $center] 0.096 $blocked 0.1]
}

# control pins
# The core clock enters mid north edge. The rest of the control, grant and
# scan pins lie in the north edge's half toward the centre of the slice.
place_edge_pins core_clk north M5 [centred_positions 1 [on_track M5 [expr {$die_width / 2.0}]] 0.048 $blocked 0.1]
set control [unplaced_ports]
place_edge_pins $control north M5 [centred_positions [llength $control] [on_track M5 [expr {3 * $quarter}]] 0.096 $blocked 0.1]

scan_swap
global_connect

set area [standard_cell_area]
set core_area [expr {$core_width * $core_height}]
write_figures floorplan [list die_width_um $die_width die_height_um $die_height \
  cell_area_um2 [format %.1f $area] utilization_pct [format %.1f [expr {100 * $area / $core_area}]]]
write_stage floorplan
