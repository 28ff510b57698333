include = "signoff/rtr_slice.limits.toml"
design = "designs/rtr_slice.json"
related_clocks = [["core_clk", "cfg_clk"]]
# the SDC audit of the routed top traces each of its 3,500 ports twice, about a second each at the slow corner,
# and ran past the default time-out of its tools and 86 minutes into the second pass
patience = 4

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

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
to = ["u_core_reset_sync.u_first", "u_core_reset_sync.u_second", "u_cfg_reset_sync.u_first", "u_cfg_reset_sync.u_second"]
reason = "each reset is asserted at once and released through its domain's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_port_xpos.rx_up", "u_port_xneg.rx_up", "u_port_ypos.rx_up", "u_port_yneg.rx_up",
        "xpos_tx_up", "xneg_tx_up", "ypos_tx_up", "yneg_tx_up"]
to = ["u_regs.u_up_sync.meta"]
reason = "each partition's receive-link level and each downstream link's up level, sampled for STATUS by a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "u_regs.port_enable", "xpos_rx_rst_n", "xpos_tx_rst_n", "xpos_rx_sender_up", "xpos_tx_up", "xneg_rx_rst_n", "xneg_tx_rst_n", "xneg_rx_sender_up", "xneg_tx_up", "ypos_rx_rst_n", "ypos_tx_rst_n", "ypos_rx_sender_up", "ypos_tx_up", "yneg_rx_rst_n", "yneg_tx_rst_n", "yneg_rx_sender_up", "yneg_tx_up"]
to = ["u_port_xpos.core_rst_n", "u_port_xpos.port_enable", "u_port_xpos.rx_rst_n", "u_port_xpos.tx_rst_n", "u_port_xpos.rx_sender_up", "u_port_xpos.tx_up", "u_port_xneg.core_rst_n", "u_port_xneg.port_enable", "u_port_xneg.rx_rst_n", "u_port_xneg.tx_rst_n", "u_port_xneg.rx_sender_up", "u_port_xneg.tx_up", "u_port_ypos.core_rst_n", "u_port_ypos.port_enable", "u_port_ypos.rx_rst_n", "u_port_ypos.tx_rst_n", "u_port_ypos.rx_sender_up", "u_port_ypos.tx_up", "u_port_yneg.core_rst_n", "u_port_yneg.port_enable", "u_port_yneg.rx_rst_n", "u_port_yneg.tx_rst_n", "u_port_yneg.rx_sender_up", "u_port_yneg.tx_up"]
reason = "each enters a partition pin that leads only to the partition's own reset synchronizers or two-flop synchronizers, which its own sign-off checks"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
reason = "scan paths: scan_en is low outside shift, so no scan flop in a partition takes its SI"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is a 32-bit word at an aligned address, so the byte offset is not decoded"

[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot"]
reason = "the register block grants every access whatever its protection attributes"

[[allow]]
what = "unread_input"
names = ["axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]",
         "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]",
         "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no register has a writable field above bit 9 (PORT_ENABLE bits 3:0, ADAPTIVE_TIMEOUT bits 9:0; a write that clears a counter does not read the data)"

[[allow]]
what = "unread_input"
names = ["host_in_req_sideband[13]", "host_in_rsp_sideband[13]"]
reason = "sideband bit 13 is the flit's class bit, which the host input forces to the class of its own channel"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[extra_bench]]
top = "rtr_cover_tb"
files = ["tb/rtr_fault_pkg.sv", "tb/rtr_tb_pkg.sv", "tb/rtr_ref_model.sv", "tb/rtr_scoreboard.sv", "tb/rtr_link_source.sv",
         "tb/rtr_link_sink.sv", "tb/rtr_host_agent.sv", "tb/rtr_axi_master.sv", "tb/rtr_cover_tb.sv"]
plusargs = ["+test=links +seed=21", "+test=moves +seed=22"]

# runs of the main testbench beyond the twelve that the design description may hold: the top's ring stations and
# allowances, then core resets that fall and rise inside a cycle, reset pulses shorter than a cycle, links taken down
# in traffic by a port enable or the upstream, and link sessions of one cycle while flits wait for the port
[[extra_bench]]
top = "rtr_tb"
files = ["tb/rtr_fault_pkg.sv", "tb/rtr_tb_pkg.sv", "tb/rtr_ref_model.sv", "tb/rtr_scoreboard.sv", "tb/rtr_link_source.sv",
         "tb/rtr_link_sink.sv", "tb/rtr_host_agent.sv", "tb/rtr_axi_master.sv", "tb/rtr_tb.sv"]
plusargs = ["+test=skip_host +seed=13", "+test=grant_share +seed=14", "+test=host_claims +seed=15",
            "+test=station_starve +seed=16", "+test=write_retry +seed=17", "+test=grant_return +seed=18",
            "+test=lone_latency +seed=19", "+test=vn_fair +seed=20", "+test=escape_entry +seed=26",
            "+test=host_reset +seed=23", "+test=reset_pulse +seed=24", "+test=short_session +seed=27",
            "+test=link_drop +seed=28"]

[[coverage.exclude]]
module = "rtr_regs"
text = ["end else if (err_parity && parity_count != '1) begin"]
reason = "err_parity needs a parity error in a header copy, which is written with its parity from the same bits, so only a flop upset reaches it and neither an input nor the SRAM fault models can"

# power bumps, generated by scripts/check_ir.tcl (make check-ir) from the bump map of flow/rtr_slice/bumps.tcl
[power]
sources.VDD = [
  ["M9", 5.632, 27.340],
  ["M9", 48.832, 27.340],
  ["M9", 92.032, 27.340],
  ["M9", 135.232, 27.340],
  ["M9", 178.432, 27.340],
  ["M9", 221.632, 27.340],
  ["M9", 264.832, 27.340],
  ["M9", 308.032, 27.340],
  ["M9", 351.232, 27.340],
  ["M9", 394.432, 27.340],
  ["M9", 437.632, 27.340],
  ["M9", 480.832, 27.340],
  ["M9", 524.032, 27.340],
  ["M9", 567.232, 27.340],
  ["M9", 610.432, 27.340],
  ["M9", 653.632, 27.340],
  ["M9", 696.832, 27.340],
  ["M9", 740.032, 27.340],
  ["M9", 27.232, 70.540],
  ["M9", 70.432, 70.540],
  ["M9", 113.632, 70.540],
  ["M9", 156.832, 70.540],
  ["M9", 200.032, 70.540],
  ["M9", 243.232, 70.540],
  ["M9", 286.432, 70.540],
  ["M9", 329.632, 70.540],
  ["M9", 372.832, 70.540],
  ["M9", 416.032, 70.540],
  ["M9", 459.232, 70.540],
  ["M9", 502.432, 70.540],
  ["M9", 545.632, 70.540],
  ["M9", 588.832, 70.540],
  ["M9", 632.032, 70.540],
  ["M9", 675.232, 70.540],
  ["M9", 718.432, 70.540],
  ["M9", 5.632, 113.740],
  ["M9", 48.832, 113.740],
  ["M9", 92.032, 113.740],
  ["M9", 135.232, 113.740],
  ["M9", 178.432, 113.740],
  ["M9", 221.632, 113.740],
  ["M9", 264.832, 113.740],
  ["M9", 308.032, 113.740],
  ["M9", 351.232, 113.740],
  ["M9", 394.432, 113.740],
  ["M9", 437.632, 113.740],
  ["M9", 480.832, 113.740],
  ["M9", 524.032, 113.740],
  ["M9", 567.232, 113.740],
  ["M9", 610.432, 113.740],
  ["M9", 653.632, 113.740],
  ["M9", 696.832, 113.740],
  ["M9", 740.032, 113.740]
]
sources.VSS = [
  ["M9", 24.032, 24.140],
  ["M9", 67.232, 24.140],
  ["M9", 110.432, 24.140],
  ["M9", 153.632, 24.140],
  ["M9", 196.832, 24.140],
  ["M9", 240.032, 24.140],
  ["M9", 283.232, 24.140],
  ["M9", 326.432, 24.140],
  ["M9", 369.632, 24.140],
  ["M9", 412.832, 24.140],
  ["M9", 456.032, 24.140],
  ["M9", 499.232, 24.140],
  ["M9", 542.432, 24.140],
  ["M9", 585.632, 24.140],
  ["M9", 628.832, 24.140],
  ["M9", 672.032, 24.140],
  ["M9", 715.232, 24.140],
  ["M9", 2.432, 67.340],
  ["M9", 45.632, 67.340],
  ["M9", 88.832, 67.340],
  ["M9", 132.032, 67.340],
  ["M9", 175.232, 67.340],
  ["M9", 218.432, 67.340],
  ["M9", 261.632, 67.340],
  ["M9", 304.832, 67.340],
  ["M9", 348.032, 67.340],
  ["M9", 391.232, 67.340],
  ["M9", 434.432, 67.340],
  ["M9", 477.632, 67.340],
  ["M9", 520.832, 67.340],
  ["M9", 564.032, 67.340],
  ["M9", 607.232, 67.340],
  ["M9", 650.432, 67.340],
  ["M9", 693.632, 67.340],
  ["M9", 736.832, 67.340],
  ["M9", 24.032, 110.540],
  ["M9", 67.232, 110.540],
  ["M9", 110.432, 110.540],
  ["M9", 153.632, 110.540],
  ["M9", 196.832, 110.540],
  ["M9", 240.032, 110.540],
  ["M9", 283.232, 110.540],
  ["M9", 326.432, 110.540],
  ["M9", 369.632, 110.540],
  ["M9", 412.832, 110.540],
  ["M9", 456.032, 110.540],
  ["M9", 499.232, 110.540],
  ["M9", 542.432, 110.540],
  ["M9", 585.632, 110.540],
  ["M9", 628.832, 110.540],
  ["M9", 672.032, 110.540],
  ["M9", 715.232, 110.540]
]
