module rtr_port_output
  import rtr_pkg::*;
#(
  parameter int STAGING_DEPTH = 6
) (
  input  logic                             clk,
  input  logic                             gated_clk,
  input  logic                             rst_n,
  input  logic                             y_dimension,

  input  logic                             tx_link_ok,
  input  logic [$clog2(TX_FIFO_DEPTH):0]   tx_used,

  input  logic                             straight_want,
  input  logic                             ring_soon,
  input  logic                             read_straight,
  input  logic                             route_valid,
  input  logic                             route_straight,
  input  flit_t                            route_flit,

  input  logic [$clog2(STAGING_DEPTH+1)-1:0] stage_count,
  input  flit_t                            stage_flit,
  input  logic                             stage_diverted,

  output logic                             straight_slot,
  output logic                             stage_pop,
  output logic                             leave,
  output logic [3:0]                       leave_vn,
  output logic [3:0]                       leave_diverted,
  output flit_t                            out_flit,
  output logic                             active
);

  localparam int USED_W = $clog2(TX_FIFO_DEPTH) + 1;
  localparam int SUM_W = USED_W + 1;

  logic  tx_ok;
  logic  link_ok_q;
  logic  stage_first;
  logic  stage_yields;
  logic  stage_booked;
  logic  stage_avail;
  logic  book_stage;
  logic  book_any;
  logic  straight_booked;
  logic  out_valid;
  logic  out_diverted;
  logic  [3:0] out_vn;
  flit_t route_next;
  flit_t stage_next;
  logic  [SUM_W-1:0] in_flight;

  // booking for the output register two cycles ahead, round robin between straight and staging. the
  // staging head also yields while a ring-bound flit is one of the two behind the straight head, because
  // that flit frees a cycle for it within two cycles and a cycle taken from the straight head is lost to
  // the route stage for good.
  assign stage_avail = (stage_count > 1) || ((stage_count == 1) && !stage_booked);
  assign stage_yields = !stage_first || ring_soon;
  assign straight_slot = tx_ok && !(stage_avail && !stage_yields);
  assign book_stage = tx_ok && stage_avail && !(straight_want && stage_yields);
  assign book_any = book_stage || read_straight;
  assign straight_booked = route_valid && route_straight;

  // transmit FIFO space, counting the flits booked and not yet written. the synchronized read pointer is
  // used in its own cycle, since a cycle more on the space loop empties the FIFO at line rate.
  assign in_flight = SUM_W'(tx_used) + SUM_W'(out_valid) + SUM_W'(stage_booked) + SUM_W'(straight_booked);
  assign tx_ok = link_ok_q && (in_flight <= SUM_W'(TX_FIFO_DEPTH - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_ok_q <= 1'b0;
    end else begin
      link_ok_q <= tx_link_ok;
    end
  end

  // the turn passes only when both wanted the cycle
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stage_first <= 1'b0;
      stage_booked <= 1'b0;
    end else begin
      stage_booked <= book_stage;
      if (book_stage && straight_want) begin
        stage_first <= 1'b0;
      end else if (read_straight && stage_avail) begin
        stage_first <= 1'b1;
      end
    end
  end

  // output register, own-dimension hop count decremented on load
  always_comb begin
    route_next = route_flit;
    stage_next = stage_flit;
    if (y_dimension) begin
      route_next[YHOPS_HI:YHOPS_LO] = route_flit[YHOPS_HI:YHOPS_LO] - 1'b1;
      stage_next[YHOPS_HI:YHOPS_LO] = stage_flit[YHOPS_HI:YHOPS_LO] - 1'b1;
    end else begin
      route_next[XHOPS_HI:XHOPS_LO] = route_flit[XHOPS_HI:XHOPS_LO] - 1'b1;
      stage_next[XHOPS_HI:XHOPS_LO] = stage_flit[XHOPS_HI:XHOPS_LO] - 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    out_flit <= stage_booked ? stage_next : route_next;
    out_diverted <= stage_booked && stage_diverted;
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_vn <= '0;
    end else begin
      out_valid <= stage_booked || straight_booked;
      for (int v = 0; v < 4; v++) begin
        out_vn[v] <= stage_booked ? (stage_flit[VN_HI:VN_LO] == 2'(v)) : (straight_booked && (route_flit[VN_HI:VN_LO] == 2'(v)));
      end
    end
  end

  assign stage_pop = stage_booked;
  assign leave = out_valid;
  assign leave_vn = out_vn;
  assign leave_diverted = out_diverted ? out_vn : '0;
  assign active = stage_booked || straight_booked || out_valid;

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) !(stage_booked && straight_booked));
  assert property (@(posedge clk) disable iff (!rst_n) !(read_straight && book_stage));
  assert property (@(posedge clk) disable iff (!rst_n) !book_any || (in_flight < SUM_W'(TX_FIFO_DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n) !stage_booked || (y_dimension ? (stage_flit[YHOPS_HI:YHOPS_LO] != '0) : (stage_flit[XHOPS_HI:XHOPS_LO] != '0)));
  assert property (@(posedge clk) disable iff (!rst_n) !straight_booked || (y_dimension ? (route_flit[YHOPS_HI:YHOPS_LO] != '0) : (route_flit[XHOPS_HI:XHOPS_LO] != '0)));

endmodule
