source [file join [file dirname [file normalize [info script]]] .. common.tcl]
source $flow_dir/clock.tcl
set stage_input $results_dir/place.odb
source $flow_dir/rtr_port/setup.tcl
set_block_layers
unset_case_analysis [get_ports scan_en]

# clock entry
# Each clock mux stands at its clock pin, and the regional gate at the core
# clock's mux, so that the gated and the free branches part at the tap.
foreach clock {core_clk rx_clk tx_clk} {
  place_at_pin [clock_entry_cell $clock] $clock
}

# scan_clk reaches the three muxes through a buffer beside each, since
# it runs from the north edge to the link clocks' muxes on the south edge
set scan_net [[[ord::get_db_block] findBTerm scan_clk] getNet]
foreach iterm [$scan_net getITerms] {
  dict lappend scan_loads [[$iterm getInst] getName] [$iterm getName]
}
dict for {mux pins} $scan_loads {
  set box [[[ord::get_db_block] findInst $mux] getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $pins] -buffer_name scan_clk_buffer -net_name scan_clk_buffer \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
place_at_pin [[ord::get_db_block] findInst u_region_gate.u_icg] core_clk

# port buffers and tree roots
# The core and receive trees are built on clocks of their own at their
# muxes' outputs: from the port the tree builder buffered each clock up to
# its mux and balanced those buffers as part of the tree (a BUFx16f and a
# BUFx4 ahead of the core clock's mux, 42 ps). Their ports meet one buffer
# beside the mux instead, since a port may meet no logic directly, and the
# mux, which the tree builder no longer sizes, is taken to LVT as the tree's
# cells are. The transmit tree stays on its port: built from its mux, it
# balanced its few free registers against the output gate's leaves 65 ps
# later (estimate at the tree stage).
set mux_clocks {}
foreach clock {core_clk rx_clk} {
  set mux [get_cells [[clock_entry_cell $clock] getName]]
  set load [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"]
  set box [[[ord::get_db_block] findInst [get_full_name $mux]] getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $load -buffer_name ${clock}_port_buffer -net_name ${clock}_port \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set inst [[ord::get_db_block] findInst [get_full_name $mux]]
  regsub {_75t_[RLS]+$} [[$inst getMaster] getName] {_75t_L} lvt
  $inst swapMaster [[ord::get_db] findMaster $lvt]
  dict set mux_clocks $clock [list [get_property [get_clocks $clock] period] \
    [get_pins -of_objects $mux -filter "direction == output"]]
}
set tx_period [get_property [get_clocks tx_clk] period]
detailed_placement

# trees
# The trees hang from the muxes, with the gates inside balanced against the
# free branches. Skew is bounded under the regional budget so that the top's
# taps need not make up for it. LVT buffers and resized gates took the core
# clock's insertion from 455 to 341 ps, since two levels of gates sit on the
# way to a FIFO entry. The BUFx4 is left out of the trees: as a leaf in
# layout D8 it took 53 ps, the slowest stage on the receive clock's way.
delete_clock [all_clocks]
dict for {clock entry} $mux_clocks {
  create_clock -name ${clock}_tree -period [lindex $entry 0] [lindex $entry 1]
}
create_clock -name tx_clk -period $tx_period [get_ports tx_clk]
set_cts_config -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -max_skew 30 -sink_clustering_size 32 -sink_clustering_max_diameter 50
delete_clock [all_clocks]
detailed_placement

# port budgets and repair
# The SDCs are read again now that the tree stands, so that every port
# budget counts from the mean arrival at the registers.
set ::clock_tree_built 1
read_scenes $libraries
estimate_parasitics -placement
repair_design

# The link inputs may change as the clock edge reaches this block, and their
# registers sit behind the whole link tree, so each needs about a tree's
# insertion of delay. Delay at the port serves all of its loads at once,
# where repair would pad every register. The valid and ready bits also set
# clock gate enables, whose setup leaves no room for that, so repair pads
# them path by path. Plain buffers pad them, since the hold cells are three
# times slower at the slow corner than at the fast one, where hold binds,
# and seven of them broke setup by 110 ps.
pad_input_hold [get_ports {rx_flit* tx_credit* scan_in*}] BUFx2_ASAP7_75t_R 40 6
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 6
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_clock_skew > $results_dir/cts.skew
report_stage cts
write_stage cts
