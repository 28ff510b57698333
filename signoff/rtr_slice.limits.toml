# Cowbridge-RTR slice: the top level, with four hardened port partitions and sixteen SRAMs.
kind = "block"
kit = "asap7"
cells = 44000                  # the size check allows 1.5 times this (66,000): the planned size is corrected to the first synthesis, about 59,000 cells against 20,000 estimated, and the ring stations add insertion queues

[limits]
ir_drop_pct = 2.0              # 3% per rail shared out: 2% at the top, 1% inside each partition

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_64x256 = 4.0
fakeram7_64x28 = 1.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.888889           # 1.125 GHz
uncertainty_ns = [0.008, 0.026667]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.777778           # core_clk divided by two outside the slice
uncertainty_ns = [0.008, 0.053333]

[[timing.clock]]
name = ["*_rx_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = ["*_tx_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# link ports, each against its own rx_clk or tx_clk. The PHY sends each link clock with its data and times both at
# the slice's south edge, so the budgets count from the clock's edge at the slice's pin, not from its registers.
[[timing.port]]
name = ["*_rx_valid", "*_rx_flit*", "*_rx_ready", "*_rx_credit*", "*_tx_valid", "*_tx_flit*", "*_tx_ready", "*_tx_credit*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
against = "pin"

# host port, against core_clk
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# register port, against cfg_clk
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# line rate is eight flits per nine core cycles, 888.9 per 1,000
[[goal]]
figure = "bench_port_flits_per_1000_cycles"
min = 888

# outline at 52% starting utilization: 761.2 x 123.1 um at RTL freeze, and about 1% more for the ring stations beside the turn buffers
[[goal]]
figure = "die_area_um2"
max = 95000
