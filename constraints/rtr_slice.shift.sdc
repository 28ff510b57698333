source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# scan_mode high makes every clock mux pass scan_clk
set_case_analysis 1 [get_ports scan_mode]

# scan_en high shifts the chains and holds every clock gate open
set_case_analysis 1 [get_ports scan_en]

# the functional clocks are stopped during shift, which also quiets the glitch-free term of each clock mux
set_case_analysis 0 [get_ports {core_clk cfg_clk *_rx_clk *_tx_clk}]

# every reset is held released for the whole of shift
set_case_analysis 1 [get_ports *_rst_n]

# A scan flop takes SI while scan_en is high, so its D pin captures nothing
# in shift. Netlists from before the scan swap have no scan flops. Proof:
# the kit's scan flops select SI when SE is 1 (their Liberty function), every
# SE is on scan_en, and make check-scan shifts patterns through all 40 chains
# of the layout netlists with scan_en high and compares each bit that leaves.
set scan_flops [get_cells -quiet -filter "ref_name =~ SDF*" *]
if {[llength $scan_flops]} {
  set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
}

# scan_en on every clock gate's SE holds it open in shift, so its enable is not read.
# Proof: the gate cell passes the clock when SE is 1 (its Liberty function), and
# the same check-scan run clocks every register through these gates in shift.
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]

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

# every other port is timed against scan_clk, with 2000 ps of tester and board outside
set inputs [get_ports {scan_in* *_rx_valid *_rx_flit* *_tx_ready *_tx_credit* *_rst_n *_rx_sender_up *_tx_up host_in_*_valid host_in_*_data* host_in_*_sideband* host_out_*_ready axi_awvalid axi_awaddr* axi_awprot* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_arprot* axi_rready}]
set outputs [get_ports {scan_out* *_rx_ready *_rx_credit* *_rx_up *_tx_valid *_tx_flit* *_tx_sender_up host_in_*_ready host_out_*_valid host_out_*_data* host_out_*_sideband* axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0 $outputs
