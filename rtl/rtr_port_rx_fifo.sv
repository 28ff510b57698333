module rtr_port_rx_fifo
  import rtr_pkg::*;
(
  input  logic       rx_clk,
  input  logic       rx_rst_n,
  input  logic       scan_en,
  input  logic       write,
  input  flit_t      write_flit,
  input  logic       write_clear,
  output logic       write_full,
  output logic       write_room,
  output logic       write_at_zero,

  input  logic       clk,
  input  logic       read_rst_n,
  input  logic       y_dimension,
  input  logic       read,
  input  logic       read_clear,
  output logic       head_valid,
  output logic [1:0] head_vn,
  output logic       head_hops,
  output logic       ring_soon,
  output logic       pending,
  output flit_t      head_flit
);

  localparam int INDEX_W = $clog2(RX_FIFO_DEPTH);
  localparam int PTR_W = INDEX_W + 1;

  logic [PTR_W-1:0] read_gray;
  flit_t entries [RX_FIFO_DEPTH];

  // write side on rx_clk
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] write_next;
  logic [PTR_W-1:0] read_gray_rx;
  logic [PTR_W-1:0] read_ptr_rx;
  logic [PTR_W-1:0] used;

  rtr_sync #(.WIDTH(PTR_W)) u_read_sync (
    .clk (rx_clk),
    .d   (read_gray),
    .q   (read_gray_rx)
  );

  always_comb begin
    read_ptr_rx[PTR_W-1] = read_gray_rx[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      read_ptr_rx[i] = read_ptr_rx[i+1] ^ read_gray_rx[i];
    end
  end

  assign used = write_ptr - read_ptr_rx;
  assign write_full = used[PTR_W-1];
  assign write_at_zero = (write_ptr == '0);

  // room for three more after this cycle's write
  assign write_room = write ? (used <= PTR_W'(RX_FIFO_DEPTH - 4)) : (used <= PTR_W'(RX_FIFO_DEPTH - 3));

  assign write_next = write_ptr + 1'b1;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n || write_clear) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_ptr <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // storage, one clock gate per entry
  for (genvar i = 0; i < RX_FIFO_DEPTH; i++) begin : g_entry
    logic  entry_write;
    logic  entry_clk;
    flit_t data;

    assign entry_write = write && (write_ptr[INDEX_W-1:0] == INDEX_W'(i));

    rtr_clock_gate u_gate (
      .clk         (rx_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= write_flit;
    end

    assign entries[i] = data;
  end

  // read side on core_clk
  logic [INDEX_W-1:0] read_ptr;
  logic [RX_FIFO_DEPTH-1:0] read_hot;
  logic [PTR_W-1:0]   read_next;
  logic [PTR_W-1:0]   read_next_gray;
  logic [PTR_W-1:0]   read_after;
  logic [PTR_W-1:0]   read_after_gray;
  logic [PTR_W-1:0]   read_later;
  logic [PTR_W-1:0]   write_gray_core;
  logic [1:0]         next_vn;
  logic [4:0]         next_xhops;
  logic [4:0]         next_yhops;
  logic [1:0]         head_vn_now;
  logic [4:0]         head_xhops_now;
  logic [4:0]         head_yhops_now;
  logic               head_hops_now;
  logic               next_hops;

  rtr_sync #(.WIDTH(PTR_W)) u_write_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  assign read_after = read_next + 1'b1;
  assign read_later = read_next + PTR_W'(2);
  // the wide data multiplexer has its own one-hot pointer, away from the head lookahead
  always_comb begin
    head_flit = '0;
    for (int i = 0; i < RX_FIFO_DEPTH; i++) begin
      head_flit = head_flit | (entries[i] & {FLIT_W{read_hot[i]}});
    end
  end
  assign next_vn = entries[read_next[INDEX_W-1:0]][VN_HI:VN_LO];
  assign next_xhops = entries[read_next[INDEX_W-1:0]][XHOPS_HI:XHOPS_LO];
  assign next_yhops = entries[read_next[INDEX_W-1:0]][YHOPS_HI:YHOPS_LO];
  assign pending = !read_clear && (read_gray != write_gray_core);

  // own-dimension hop count nonzero
  assign head_vn_now = entries[read_ptr][VN_HI:VN_LO];
  assign head_xhops_now = entries[read_ptr][XHOPS_HI:XHOPS_LO];
  assign head_yhops_now = entries[read_ptr][YHOPS_HI:YHOPS_LO];
  assign head_hops_now = y_dimension ? (head_yhops_now != '0) : (head_xhops_now != '0);
  assign next_hops = y_dimension ? (next_yhops != '0) : (next_xhops != '0);

  // one of the two entries behind the head is present and ring-bound, for the output arbiter
  logic [RX_FIFO_DEPTH-1:0] ring_entry;

  always_comb begin
    for (int i = 0; i < RX_FIFO_DEPTH; i++) begin
      ring_entry[i] = y_dimension ? (entries[i][YHOPS_HI:YHOPS_LO] == '0) : (entries[i][XHOPS_HI:XHOPS_LO] == '0);
    end
  end

  assign ring_soon = head_valid && (read_next_gray != write_gray_core) &&
                     (ring_entry[read_next[INDEX_W-1:0]] ||
                      ((read_after_gray != write_gray_core) && ring_entry[read_after[INDEX_W-1:0]]));

  // the head fields are registered for the route decision. an entry is used only once the
  // synchronized write pointer has passed it, and by then its data has been stable for two cycles.
  always_ff @(posedge clk) begin
    if (!read_rst_n || read_clear) begin
      read_ptr <= '0;
      read_hot <= RX_FIFO_DEPTH'(1);
      read_gray <= '0;
      read_next <= PTR_W'(1);
      read_next_gray <= PTR_W'(1);
      read_after_gray <= PTR_W'(3);
      head_valid <= 1'b0;
      head_vn <= '0;
      head_hops <= 1'b0;
    end else if (read) begin
      read_ptr <= read_next[INDEX_W-1:0];
      read_hot <= {read_hot[RX_FIFO_DEPTH-2:0], read_hot[RX_FIFO_DEPTH-1]};
      read_gray <= read_next_gray;
      read_next <= read_after;
      read_next_gray <= read_after ^ (read_after >> 1);
      read_after_gray <= read_later ^ (read_later >> 1);
      head_valid <= (read_next_gray != write_gray_core);
      head_vn <= next_vn;
      head_hops <= next_hops;
    end else begin
      head_valid <= (read_gray != write_gray_core);
      head_vn <= head_vn_now;
      head_hops <= head_hops_now;
    end
  end

  // checks
  assert property (@(posedge rx_clk) disable iff (!rx_rst_n) !(write && write_full));
  assert property (@(posedge clk) disable iff (!read_rst_n) !(read && !head_valid));

endmodule
