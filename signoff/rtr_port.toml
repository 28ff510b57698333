include = "signoff/rtr_port.limits.toml"
design = "designs/rtr_port.json"

[files]
synth = "build/rtr_port/synth.v"
def = "build/rtr_port/final.def"
gds = "build/rtr_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtr_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtr_port.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# the partition's own port budgets, derived from the slice's in constraints/rtr_port.func.sdc
[[timing.port]]
name = ["port_id*", "port_enable", "ring_*", "allow_*", "release_credit*", "divert_clear*", "stage_grant", "credit_count*", "busy"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.66]

[[timing.port]]
name = ["rx_valid", "rx_flit*", "rx_ready", "rx_credit*", "rx_up", "tx_valid", "tx_flit*", "tx_ready", "tx_credit*", "tx_sender_up"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["*_rst_n", "rx_sender_up", "tx_up", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
