module rtr_host_station
  import rtr_pkg::*;
  import rtr_buffer_pkg::*;
#(
  parameter logic AHEAD_CLASS = 1'b0
) (
  input  logic                 clk,
  input  logic                 ring_clk,
  input  logic                 rst_n,

  input  slot_t                slot_in,
  output slot_t                slot_out,

  input  logic                 direct_ok,
  input  logic [3:0][3:0]      pending_zero,
  output logic                 direct_take,
  output logic                 decline_valid,
  output logic [1:0]           decline_port,
  output logic [1:0]           decline_vn,

  output logic                 eject_valid,
  output logic                 eject_class,
  output flit_t                eject_flit,
  output logic                 arrive_claimed,
  output logic                 read_arrive,
  output logic [1:0]           read_port,
  output logic [1:0]           read_vn,

  output logic                 skip_valid,
  output logic [1:0]           skip_vn,
  output logic [1:0]           skip_port,
  output logic [4:0]           skip_entry,

  output logic                 stage_busy
);

  logic [1:0] slot_vn;
  logic       fresh;
  logic       reserved;
  logic       read_slot;
  logic       direct;
  slot_t      stage_d;
  slot_t      stage_q;

  assign slot_vn = slot_in.flit[VN_HI:VN_LO];
  assign read_slot = slot_for_host(slot_in);
  assign fresh = slot_in.valid && !slot_in.outbound && !slot_in.declined && host_bound(slot_in.flit);

  // the class whose vn station stands ahead on this lane has its room reserved there; the other class is taken
  // here if its room was set aside and no earlier flit of its input and vn waits in the turn buffer
  assign reserved = fresh && slot_vn[1] == AHEAD_CLASS;
  assign direct = fresh && slot_vn[1] != AHEAD_CLASS && direct_ok && pending_zero[slot_in.port][slot_vn];

  assign direct_take = direct;
  assign decline_valid = fresh && slot_vn[1] != AHEAD_CLASS && !direct;
  assign decline_port = slot_in.port;
  assign decline_vn = slot_vn;

  assign eject_valid = read_slot || reserved || direct;
  assign eject_class = slot_vn[1];
  assign eject_flit = slot_in.flit;
  assign arrive_claimed = read_slot || reserved;
  assign read_arrive = read_slot && slot_in.entry[2];
  assign read_port = slot_in.port;
  assign read_vn = slot_in.entry[1:0];

  always_comb begin
    stage_d = slot_in;
    if (eject_valid) begin
      stage_d.valid = 1'b0;
    end
    if (decline_valid) begin
      stage_d.declined = 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    stage_q <= stage_d;
    if (!rst_n) begin
      stage_q.valid <= 1'b0;
      stage_q.outbound <= 1'b0;
      stage_q.declined <= 1'b0;
    end
  end

  assign slot_out = stage_q;
  assign stage_busy = stage_q.valid;

  // the direct ejection's entry is skipped in its vn's turn buffer, so that the credit returns at the head
  always_ff @(posedge clk) begin
    skip_valid <= rst_n && (reserved || direct);
    skip_vn <= slot_vn;
    skip_port <= slot_in.port;
    skip_entry <= slot_in.entry;
  end

  // checks

  host_reads_of_own_class: assert property (@(posedge clk) rst_n !== 1'b1 || !read_slot || slot_vn[1] == AHEAD_CLASS);

  host_reads_stop_here: assert property (@(posedge clk) rst_n !== 1'b1 || !stage_q.valid || !slot_for_host(stage_q));

endmodule
