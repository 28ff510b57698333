module rtr_port_route
  import rtr_pkg::*;
(
  input  logic       clk,
  input  logic       gated_clk,
  input  logic       rst_n,

  input  logic       head_valid,
  input  logic [1:0] head_vn,
  input  logic       head_hops,
  input  flit_t      head_flit,

  input  logic [3:0] credit_ready,
  input  logic       straight_slot,
  input  logic       insert_room,
  input  logic [3:0] leave_diverted,
  input  logic [3:0] divert_clear,

  output logic       straight_want,
  output logic       read,
  output logic       read_straight,
  output logic [3:0] straight_vn,
  output logic [3:0] ring_vn,
  output logic [3:0] straight_waiting,

  output logic       route_valid,
  output logic       route_straight,
  output logic [4:0] route_entry,
  output logic       route_diverted,
  output flit_t      route_flit,
  output logic       active
);

  localparam logic [4:0] LAST_ENTRY = 5'(LINK_CREDITS - 1);

  // diverted flits of a VN hold at most its link credits until the top selects them, and then at
  // most the staging grants (6 at the largest depth) and the two output stages until they leave
  localparam int DIVERT_MAX = LINK_CREDITS + 8;

  logic [3:0][5:0] divert_out;
  logic [3:0]      divert_idle;
  logic [3:0][4:0] tail;
  logic            head_ready;
  logic            read_ring;
  logic            straight_ok;
  logic [3:0]      head_is;
  logic            diverted;
  logic [4:0]      entry;
  logic [4:0]      entry_next;

  // the link state is left out of the decision. head_valid falls one cycle after the link, and a
  // read in that cycle is accounted for like any other.
  assign head_ready = head_valid;
  assign straight_ok = head_hops && divert_idle[head_vn] && credit_ready[head_vn];
  assign straight_want = head_ready && straight_ok;
  assign read_straight = straight_want && straight_slot;
  assign read_ring = head_ready && !straight_ok && insert_room;
  assign read = read_straight || read_ring;
  assign diverted = head_hops;

  // the same decision split by VN, without a multiplexer on the way to the counters
  for (genvar v = 0; v < 4; v++) begin : g_decision
    assign head_is[v] = head_ready && (head_vn == 2'(v));
    assign straight_waiting[v] = head_is[v] && head_hops;
    assign straight_vn[v] = head_is[v] && head_hops && divert_idle[v] && credit_ready[v] && straight_slot;
    assign ring_vn[v] = head_is[v] && !(head_hops && divert_idle[v] && credit_ready[v]) && insert_room;
  end

  // entry of this input's turn-buffer queue
  assign entry = tail[head_vn];
  assign entry_next = (entry == LAST_ENTRY) ? '0 : entry + 1'b1;

  always_ff @(posedge gated_clk) begin
    route_flit <= head_flit;
    route_entry <= entry;
    route_diverted <= diverted;
    route_straight <= read_straight;
    if (!rst_n) begin
      route_valid <= 1'b0;
      tail <= '0;
    end else begin
      route_valid <= read;
      if (read_ring) begin
        tail[head_vn] <= entry_next;
      end
    end
  end

  assign active = route_valid;

  // diverted flits of each VN not yet past the output register
  logic [3:0] clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= '0;
    end else begin
      clear_q <= divert_clear;
    end
  end

  for (genvar v = 0; v < 4; v++) begin : g_divert
    logic       add;
    logic       leave;
    logic [5:0] count_base;

    assign add = ring_vn[v] && diverted;
    assign leave = leave_diverted[v];
    assign count_base = divert_out[v] - 6'(leave) - 6'(clear_q[v]);
    assign divert_idle[v] = (divert_out[v] == '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        divert_out[v] <= '0;
      end else begin
        divert_out[v] <= add ? count_base + 1'b1 : count_base;
      end
    end

    // checks
    assert property (@(posedge clk) disable iff (!rst_n) (6'(leave) + 6'(clear_q[v])) <= divert_out[v]);
    assert property (@(posedge clk) disable iff (!rst_n) divert_out[v] <= 6'(DIVERT_MAX));
  end

endmodule
