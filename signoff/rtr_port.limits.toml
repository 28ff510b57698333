# Port partition of the Cowbridge-RTR slice, placed four times at the top.
# Its port budgets are derived from the slice's by the project and are not fixed here.
kind = "block"
kit = "asap7"
cells = 46000                  # twice the estimate of 23,000

[limits]
ir_drop_pct = 1.0              # 3% per rail shared out: 1% inside the partition, 2% at the top

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.888889           # 1.125 GHz
uncertainty_ns = [0.008, 0.026667]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = ["tx_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# outline at 52% starting utilization: 10,162 um2 at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 10200
