module rtr_port_tx_fifo
  import rtr_pkg::*;
(
  input  logic                           clk,
  input  logic                           gated_clk,
  input  logic                           write_rst_n,
  input  logic                           scan_en,
  input  logic                           write,
  input  flit_t                          write_flit,
  output logic [$clog2(TX_FIFO_DEPTH):0] used,

  input  logic                           tx_clk,
  input  logic                           tx_rst_n,
  input  logic                           tx_ready,
  output logic                           tx_valid,
  output flit_t                          tx_flit
);

  localparam int INDEX_W = $clog2(TX_FIFO_DEPTH);
  localparam int PTR_W = INDEX_W + 1;

  logic [PTR_W-1:0] read_gray;
  flit_t entries [TX_FIFO_DEPTH];

  // write side on core_clk
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] write_next;
  logic [PTR_W-1:0] read_gray_core;
  logic [PTR_W-1:0] read_ptr_core;
  logic             write_now;

  rtr_sync #(.WIDTH(PTR_W)) u_read_sync (
    .clk (clk),
    .d   (read_gray),
    .q   (read_gray_core)
  );

  always_comb begin
    read_ptr_core[PTR_W-1] = read_gray_core[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      read_ptr_core[i] = read_ptr_core[i+1] ^ read_gray_core[i];
    end
  end

  assign used = write_ptr - read_ptr_core;
  assign write_now = write && write_rst_n;
  assign write_next = write_ptr + 1'b1;

  always_ff @(posedge clk) begin
    if (!write_rst_n) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (write_now) begin
      write_ptr <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // storage, one clock gate per entry
  for (genvar i = 0; i < TX_FIFO_DEPTH; i++) begin : g_entry
    logic  entry_write;
    logic  entry_clk;
    flit_t data;

    assign entry_write = write_now && (write_ptr[INDEX_W-1:0] == INDEX_W'(i));

    rtr_clock_gate u_gate (
      .clk         (gated_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= write_flit;
    end

    assign entries[i] = data;
  end

  // read side and output register on tx_clk
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] read_next;
  logic [PTR_W-1:0] write_gray_tx;
  logic             not_empty;
  logic             load;
  logic             load_clk;
  logic             valid_q;

  rtr_sync #(.WIDTH(PTR_W)) u_write_sync (
    .clk (tx_clk),
    .d   (write_gray),
    .q   (write_gray_tx)
  );

  assign not_empty = (read_gray != write_gray_tx);
  assign load = not_empty && (!valid_q || tx_ready) && tx_rst_n;
  assign read_next = read_ptr + 1'b1;

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      read_ptr <= '0;
      read_gray <= '0;
      valid_q <= 1'b0;
    end else begin
      if (load) begin
        read_ptr <= read_next;
        read_gray <= read_next ^ (read_next >> 1);
      end
      valid_q <= load || (valid_q && !tx_ready);
    end
  end

  rtr_clock_gate u_output_gate (
    .clk         (tx_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    tx_flit <= entries[read_ptr[INDEX_W-1:0]];
  end

  assign tx_valid = valid_q && tx_rst_n;

  // checks
  assert property (@(posedge clk) disable iff (!write_rst_n) !(write_now && (used == PTR_W'(TX_FIFO_DEPTH))));

endmodule
