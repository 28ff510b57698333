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

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# every other port is timed against scan_clk, with the top's 2000 ps and 500 ps of top wire outside
set inputs [get_ports {scan_in* port_id* port_enable ring_center_in* ring_far_in* ring_hold_in ring_awake allow_spend* release* divert_clear* rx_valid rx_flit* tx_ready tx_credit* core_rst_n rx_rst_n tx_rst_n rx_sender_up tx_up}]
set outputs [get_ports {scan_out* ring_far_out* ring_center_out* ring_hold_out ring_busy stage_grant allow_give* credit_count* busy rx_ready rx_credit* rx_up tx_valid tx_flit* tx_sender_up}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2500 $outputs
set_output_delay {*}$outside -min 0 $outputs
