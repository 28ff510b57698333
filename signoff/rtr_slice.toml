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
against = "pin"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[extra_bench]]
top = "rtr_cover_tb"
files = ["tb/rtr_fault_pkg.sv", "tb/rtr_tb_pkg.sv", "tb/rtr_ref_model.sv", "tb/rtr_scoreboard.sv", "tb/rtr_link_source.sv",
         "tb/rtr_link_sink.sv", "tb/rtr_host_agent.sv", "tb/rtr_axi_master.sv", "tb/rtr_cover_tb.sv"]
plusargs = ["+test=links +seed=21", "+test=moves +seed=22"]

[[coverage.exclude]]
module = "rtr_clock_mux"
text = ["select ? clk1 : clk0"]
reason = "scan_clk is selected only in shift mode, and scan_mode is held at 0 outside it ([[inserted]])"

[[coverage.exclude]]
module = "rtr_host"
text = ["if (add_first && add_second) begin"]
reason = "pass 0 declines only flits from xpos and xneg and pass 1 only from ypos and yneg, because a host-bound flit is taken or declined at the first ejection stage it reaches, so both passes never decline for one input in a cycle"

[[coverage.exclude]]
module = "rtr_regs"
text = ["end else if (err_parity && parity_count != '1) begin"]
reason = "err_parity needs a parity error in a header copy, which is written with its parity from the same bits, so only a flop upset reaches it and neither an input nor the SRAM fault models can"
