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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n"]
reason = "each domain's reset is asserted at once and released through that domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["tx_up", "rx_sender_up", "port_enable"]
reason = "static levels from the downstream link, the upstream link and the register block, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_sending", "tx_live", "tx_session", "u_rx_fifo.read_gray", "u_rx_fifo.write_gray", "u_rx_link.ack", "u_rx_link.issued_gray", "u_rx_link.request", "u_tx_credit.received_gray", "u_tx_fifo.read_gray", "u_tx_fifo.write_gray"]
reason = "Gray-coded FIFO and credit counts and the link's request and acknowledge levels, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "static"
from = ["port_id"]
reason = "the top ties each copy's port_id to constants"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.g_entry[*].data"]
reason = "receive FIFO words, written on rx_clk and read on core_clk only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.g_entry[*].data"]
to = ["u_tx_fifo.tx_flit"]
reason = "transmit FIFO words, written on core_clk and read into the output register on tx_clk only at entries that the synchronized write pointer has passed"

# the partition's own port budgets, derived from the slice's in constraints/rtr_port.func.sdc
[[timing.port]]
name = ["port_enable", "ring_*", "allow_*", "release_credit*", "divert_clear*", "stage_grant", "credit_count*", "busy"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.66]

[[timing.port]]
name = ["rx_valid", "rx_flit*", "rx_ready", "rx_credit*", "rx_up", "tx_valid", "tx_flit*", "tx_ready", "tx_credit*", "tx_sender_up"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.45]
against = "pin"

[[timing.port]]
name = ["*_rst_n", "rx_sender_up", "tx_up", "port_id*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[extra_bench]]
top = "rtr_cover_tb"
files = ["rtl/rtr_buffer_pkg.sv", "rtl/rtr_secded_pkg.sv", "rtl/rtr_buffer.sv", "rtl/rtr_event_pulse.sv", "rtl/rtr_host.sv",
         "rtl/rtr_queue_ctrl.sv", "rtl/rtr_read_pipe.sv", "rtl/rtr_regs.sv", "rtl/rtr_host_station.sv", "rtl/rtr_rr_arbiter.sv",
         "rtl/rtr_secded_dec.sv", "rtl/rtr_secded_enc.sv", "rtl/rtr_secded_syndrome.sv", "rtl/rtr_selector.sv",
         "rtl/rtr_slice.sv", "rtl/rtr_sram_64x256.sv", "rtl/rtr_sram_64x28.sv", "rtl/rtr_turn_buffer.sv", "rtl/rtr_vn_station.sv",
         "tb/rtr_fault_pkg.sv", "tb/rtr_tb_pkg.sv", "tb/rtr_ref_model.sv", "tb/rtr_scoreboard.sv", "tb/rtr_link_source.sv",
         "tb/rtr_link_sink.sv", "tb/rtr_host_agent.sv", "tb/rtr_axi_master.sv", "tb/rtr_cover_tb.sv"]
plusargs = ["+test=links +seed=21"]

