include = "signoff/rtr_slice.limits.toml"
design = "designs/rtr_slice.json"
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/rtr_slice/synth.v"
def = "build/rtr_slice/final.def"
gds = "build/rtr_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtr_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtr_slice.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "rtr_port"
lef = "build/rtr_port/views/rtr_port.lef"
gds = "build/rtr_port/final.gds"
lib = { slow = "build/rtr_port/views/rtr_port_slow.lib", fast = "build/rtr_port/views/rtr_port_fast.lib", typical = "build/rtr_port/views/rtr_port_typical.lib" }

[[timing.port]]
name = ["*_rx_up", "*_tx_sender_up"]
modes = ["func"]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
