module rtr_port_output
  import rtr_pkg::*;
#(
  parameter int STAGING_DEPTH = 5
) (
  input  logic                             clk,
  input  logic                             gated_clk,
  input  logic                             rst_n,
  input  logic                             y_dimension,

  input  logic                             tx_link_ok,
  input  logic [$clog2(TX_FIFO_DEPTH):0]   tx_used,

  input  logic                             straight_want,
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
  logic  stage_first;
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

  // booking for the output register two cycles ahead, round robin between straight and staging
  assign stage_avail = (stage_count > 1) || ((stage_count == 1) && !stage_booked);
  assign straight_slot = tx_ok && !(stage_avail && stage_first);
  assign book_stage = tx_ok && stage_avail && !(straight_want && !stage_first);
  assign book_any = book_stage || read_straight;
  assign straight_booked = route_valid && route_straight;

  // transmit FIFO space, counting booked flits and the booking of this cycle
  assign in_flight = SUM_W'(tx_used) + SUM_W'(out_valid) + SUM_W'(stage_booked) + SUM_W'(straight_booked);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_ok <= 1'b0;
    end else if (book_any) begin
      tx_ok <= tx_link_ok && (in_flight <= SUM_W'(TX_FIFO_DEPTH - 2));
    end else begin
      tx_ok <= tx_link_ok && (in_flight <= SUM_W'(TX_FIFO_DEPTH - 1));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stage_first <= 1'b0;
      stage_booked <= 1'b0;
    end else begin
      stage_booked <= book_stage;
      if (book_stage) begin
        stage_first <= 1'b0;
      end else if (read_straight) begin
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
  assert property (@(posedge clk) disable iff (!rst_n) !stage_booked || (y_dimension ? (stage_flit[YHOPS_HI:YHOPS_LO] != '0) : (stage_flit[XHOPS_HI:XHOPS_LO] != '0)));
  assert property (@(posedge clk) disable iff (!rst_n) !straight_booked || (y_dimension ? (route_flit[YHOPS_HI:YHOPS_LO] != '0) : (route_flit[XHOPS_HI:XHOPS_LO] != '0)));

endmodule
