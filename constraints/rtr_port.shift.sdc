source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# scan_mode high makes the three clock muxes pass scan_clk to every domain
set_case_analysis 1 [get_ports scan_mode]

# scan_en high shifts the chains and holds every clock gate open
set_case_analysis 1 [get_ports scan_en]

# the functional clocks are stopped during shift, which also quiets the glitch-free term of each clock mux
set_case_analysis 0 [get_ports {core_clk rx_clk tx_clk}]

# every reset is held released for the whole of shift
set_case_analysis 1 [get_ports {core_rst_n rx_rst_n tx_rst_n}]

# A scan flop takes SI while scan_en is high, so its D pin captures nothing
# in shift. Netlists from before the scan swap have no scan flops.
set scan_flops [get_cells -quiet -filter "ref_name =~ SDF*" *]
if {[llength $scan_flops]} {
  set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
}

# scan_en on every clock gate's SE holds it open in shift, so its enable is not read
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every other port is timed against scan_clk at its pin, since the three
# domains' trees all hang from it in shift and their mean means nothing
# to the tester, with the top's 2000 ps and 500 ps of top wire outside.
set inputs [get_ports {scan_in* port_id* port_enable ring_center_in* ring_far_in* ring_hold_in ring_awake allow_spend* release* divert_clear* rx_valid rx_flit* tx_ready tx_credit* core_rst_n rx_rst_n tx_rst_n rx_sender_up tx_up}]
set outputs [get_ports {scan_out* ring_far_out* ring_center_out* ring_hold_out ring_busy stage_grant allow_give* credit_count* busy rx_ready rx_credit* rx_up tx_valid tx_flit* tx_sender_up}]
set_input_delay -clock scan_clk -max 2500 $inputs
set_input_delay -clock scan_clk -min 0 $inputs
set_output_delay -clock scan_clk -max 2500 $outputs
set_output_delay -clock scan_clk -min 0 $outputs
