source /opt/signoff/sdc.tcl

# core_clk and cfg_clk
# cfg_clk is core_clk divided by two outside the slice and arrives with its rising edges aligned, so both are timed together.
create_clock -name core_clk -period 888.889 [get_ports core_clk]
create_clock -name cfg_clk -period 1777.778 [get_ports cfg_clk]
set_clock_uncertainty -setup 26.667 [get_clocks core_clk]
set_clock_uncertainty -setup 53.333 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

# link clocks
foreach port {xpos xneg ypos yneg} {
  create_clock -name ${port}_rx_clk -period 1000 [get_ports ${port}_rx_clk]
  create_clock -name ${port}_tx_clk -period 1000 [get_ports ${port}_tx_clk]
  set_clock_uncertainty -setup 30 [get_clocks "${port}_rx_clk ${port}_tx_clk"]
  set_clock_uncertainty -hold 8 [get_clocks "${port}_rx_clk ${port}_tx_clk"]
}

# scan_mode low makes every clock mux pass its functional clock
set_case_analysis 0 [get_ports scan_mode]

# scan_en low lets every clock gate follow its own enable
set_case_analysis 0 [get_ports scan_en]

# scan_clk is stopped outside shift, which also quiets the glitch-free term of each clock mux
set_case_analysis 0 [get_ports scan_clk]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM models have a typical view only, so their own delays take twice the derate and their checks grow by as much
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# links, each against its own clock's edge at the slice's pin, where the PHY times data and clock together
foreach port {xpos xneg ypos yneg} {
  set rx_inputs [get_ports "${port}_rx_valid ${port}_rx_flit*"]
  set rx_outputs [get_ports "${port}_rx_ready ${port}_rx_credit* ${port}_rx_up"]
  set_input_delay -clock ${port}_rx_clk -max 380 $rx_inputs
  set_input_delay -clock ${port}_rx_clk -min 0 $rx_inputs
  set_output_delay -clock ${port}_rx_clk -max 380 $rx_outputs
  set_output_delay -clock ${port}_rx_clk -min 0 $rx_outputs

  set tx_inputs [get_ports "${port}_tx_ready ${port}_tx_credit*"]
  set tx_outputs [get_ports "${port}_tx_valid ${port}_tx_flit* ${port}_tx_sender_up"]
  set_input_delay -clock ${port}_tx_clk -max 380 $tx_inputs
  set_input_delay -clock ${port}_tx_clk -min 0 $tx_inputs
  set_output_delay -clock ${port}_tx_clk -max 380 $tx_outputs
  set_output_delay -clock ${port}_tx_clk -min 0 $tx_outputs
}

# host
set host_inputs [get_ports {host_in_*_valid host_in_*_data* host_in_*_sideband* host_out_*_ready}]
set host_outputs [get_ports {host_in_*_ready host_out_*_valid host_out_*_data* host_out_*_sideband*}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 400 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 400 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# register port
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_awprot* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_arprot* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 890 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 890 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# asynchronous inputs, each on the clock of its synchronizer
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
foreach port {xpos xneg ypos yneg} {
  set_input_delay 0 -clock ${port}_rx_clk [get_ports "${port}_rx_rst_n ${port}_rx_sender_up"]
  set_input_delay 0 -clock ${port}_tx_clk [get_ports "${port}_tx_rst_n ${port}_tx_up"]
}
set async_inputs [get_ports {core_rst_n cfg_rst_n *_rx_rst_n *_tx_rst_n *_rx_sender_up *_tx_up}]

# resets and link-up levels enter through synchronizers, so only their wires are bounded, by the partition's
# 500 ps from its pin to the first flop and up to 500 ps of top wire
set_max_delay 1000 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# STATUS samples each partition's rx_up through a synchronizer on cfg_clk, and each partition synchronizes
# port_enable from the register block into its link domains, so only the wires of these crossings are bounded
foreach port {xpos xneg ypos yneg} {
  set_max_delay 888.889 -ignore_clock_latency -from [get_clocks ${port}_rx_clk] -to [get_clocks cfg_clk]
  set_max_delay 888.889 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks "${port}_rx_clk ${port}_tx_clk"]
  set_false_path -hold -from [get_clocks ${port}_rx_clk] -to [get_clocks cfg_clk]
  set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks "${port}_rx_clk ${port}_tx_clk"]
}

# scan ports
# scan_in counts from the clock's edge at the port, not from the registers'
# mean arrival, so that the bound below does not carry the tree's latency.
# scan_out gets no delay, since scan_mode holds it low outside shift.
set_input_delay 0 -clock core_clk [get_ports scan_in*]

# Each partition drives its scan outputs through an AND gate with scan_mode (flow/scan.tcl), so they are low outside
# shift, as the partition's own sign-off sees in its functional mode. Its timing view cannot say so: it carries their
# arcs from scan_clk alone, for shift.
set_case_analysis 0 [get_pins u_port_*/scan_out*]

# scan_in reaches only the chains' SI pins, which scan_en low leaves unread here, and shift mode times them. Its wires
# carry the hold delay that shift needs against the tree's mean arrival, about 1.1 ns at the slow corner, so the bound
# here is 2 ns rather than one period.
set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
