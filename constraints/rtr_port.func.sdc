source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 888.889 [get_ports core_clk]
set_clock_uncertainty -setup 26.667 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# link clocks
create_clock -name rx_clk -period 1000 [get_ports rx_clk]
create_clock -name tx_clk -period 1000 [get_ports tx_clk]
set_clock_uncertainty -setup 30 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -hold 8 [get_clocks {rx_clk tx_clk}]

# scan_mode low makes the three clock muxes pass the functional clocks
set_case_analysis 0 [get_ports scan_mode]

# scan_en low lets every clock gate follow its own enable
set_case_analysis 0 [get_ports scan_en]

# scan_clk is stopped outside shift, which also quiets the glitch-free term of each clock mux
set_case_analysis 0 [get_ports scan_clk]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port_id is tied to constants at the top, a different pattern for each copy, so its paths keep only a loose bound
set_input_delay 0 -clock core_clk [get_ports port_id*]
set_max_delay 888.889 -ignore_clock_latency -from [get_ports port_id*]
set_false_path -hold -from [get_ports port_id*]

# a ring hop spends about 200 ps from the sending register to its pin and 200 ps in the top's wire and stage logic
set core_inputs [get_ports {port_enable ring_center_in* ring_far_in* ring_hold_in ring_awake allow_spend* release* divert_clear*}]
set core_outputs [get_ports {ring_far_out* ring_center_out* ring_hold_out ring_busy stage_grant allow_give* credit_count* busy}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 400 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 660 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# link ports
# At the top the link ports count from the clock's edge at the die's pin,
# since no register of the top is on a link clock, so here they count from
# the edge at this block's pin too, and the tree's insertion falls inside
# the budget. The top adds about 40 ps of buffer and south-edge wire to
# the 380 ps that the link gives its inputs. Its outputs add the top's
# clock path to this pin, up to 60 ps, and the minimum input delay lets
# data change that much before the edge reaches this pin.
set rx_inputs [get_ports {rx_valid rx_flit*}]
set rx_outputs [get_ports {rx_ready rx_credit* rx_up}]
set_input_delay -clock rx_clk -max 420 $rx_inputs
set_input_delay -clock rx_clk -min -60 $rx_inputs
set_output_delay -clock rx_clk -max 450 $rx_outputs
set_output_delay -clock rx_clk -min 0 $rx_outputs

set tx_inputs [get_ports {tx_ready tx_credit*}]
set tx_outputs [get_ports {tx_valid tx_flit* tx_sender_up}]
set_input_delay -clock tx_clk -max 420 $tx_inputs
set_input_delay -clock tx_clk -min -60 $tx_inputs
set_output_delay -clock tx_clk -max 450 $tx_outputs
set_output_delay -clock tx_clk -min 0 $tx_outputs

# asynchronous inputs, each on the clock of its synchronizer
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock rx_clk [get_ports {rx_rst_n rx_sender_up}]
set_input_delay 0 -clock tx_clk [get_ports {tx_rst_n tx_up}]
set async_inputs [get_ports {core_rst_n rx_rst_n tx_rst_n rx_sender_up tx_up}]

# resets and link-up levels enter through synchronizers, so only the wire to the first flop is bounded
set_max_delay 500 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# receive FIFO pointers, data and the handshake cross by Gray code and two-flop synchronizers, and one core period
# keeps the bits of a pointer within a cycle of each other
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# transmit FIFO pointers, data and credit counts cross the same way, with the same bound
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]

# scan ports
# They count from the clock's edge at the port, not from the registers'
# mean arrival, so that the bound below does not carry the tree's latency.
set_input_delay 0 -clock core_clk [get_ports scan_in*]
set_output_delay 0 -clock core_clk [get_ports scan_out*]

# scan_in reaches only the chains, which shift mode times, so here it keeps a loose bound of one period; scan_out is
# held low by scan_mode outside shift
set_max_delay 888.889 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
