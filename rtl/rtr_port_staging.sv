module rtr_port_staging
  import rtr_pkg::*;
#(
  parameter int STAGING_DEPTH = 6
) (
  input  logic                               clk,
  input  logic                               gated_clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               push,
  input  flit_t                              push_flit,
  input  logic                               push_diverted,
  input  logic                               pop,

  output logic [$clog2(STAGING_DEPTH+1)-1:0] count,
  output flit_t                              head_flit,
  output logic                               head_diverted,
  output logic                               stage_grant,
  output logic                               active
);

  localparam int INDEX_W = $clog2(STAGING_DEPTH);
  localparam int COUNT_W = $clog2(STAGING_DEPTH + 1);
  localparam logic [INDEX_W-1:0] LAST = INDEX_W'(STAGING_DEPTH - 1);

  flit_t                entries [STAGING_DEPTH];
  logic [STAGING_DEPTH-1:0] entry_diverted;
  logic [INDEX_W-1:0]   head;
  logic [INDEX_W-1:0]   tail;

  // storage, one clock gate per entry
  for (genvar i = 0; i < STAGING_DEPTH; i++) begin : g_entry
    logic  entry_write;
    logic  entry_clk;
    flit_t data;
    logic  data_diverted;

    assign entry_write = push && (tail == INDEX_W'(i));

    rtr_clock_gate u_gate (
      .clk         (gated_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_flit;
      data_diverted <= push_diverted;
    end

    assign entries[i] = data;
    assign entry_diverted[i] = data_diverted;
  end

  always_comb begin
    head_flit = '0;
    head_diverted = 1'b0;
    for (int i = 0; i < STAGING_DEPTH; i++) begin
      if (head == INDEX_W'(i)) begin
        head_flit = entries[i];
        head_diverted = entry_diverted[i];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= (tail == LAST) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= (head == LAST) ? '0 : head + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  assign active = (count != '0);

  // grants to the top, the first ones four cycles after reset release
  logic [2:0]         start_wait;
  logic [COUNT_W-1:0] startup_left;
  logic [2:0]         grants_owed;
  logic               startup_grant;
  logic [3:0]         grants_due;

  assign startup_grant = (start_wait == 3'd4) && (startup_left != '0);
  assign grants_due = 4'(grants_owed) + 4'(pop) + 4'(startup_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_wait <= '0;
      startup_left <= COUNT_W'(STAGING_DEPTH);
      grants_owed <= '0;
      stage_grant <= 1'b0;
    end else begin
      if (start_wait != 3'd4) begin
        start_wait <= start_wait + 1'b1;
      end
      if (startup_grant) begin
        startup_left <= startup_left - 1'b1;
      end
      stage_grant <= (grants_due != '0);
      grants_owed <= (grants_due != '0) ? 3'(grants_due - 1'b1) : '0;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) !(push && (count == COUNT_W'(STAGING_DEPTH))));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && (count == '0)));

endmodule
