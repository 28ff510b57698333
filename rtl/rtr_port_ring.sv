module rtr_port_ring
  import rtr_pkg::*;
(
  input  logic       clk,
  input  logic       gated_clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [1:0] port_id,

  input  slot_t      ring_center_in,
  output slot_t      ring_far_out,
  input  slot_t      ring_far_in,
  output slot_t      ring_center_out,
  input  logic       ring_hold_in,
  output logic       ring_hold_out,
  input  logic       ring_awake,
  output logic       ring_busy,
  output logic       ring_awake_hold,

  input  logic       insert_write,
  input  logic [4:0] insert_entry,
  input  logic       insert_diverted,
  input  flit_t      insert_flit,
  output logic       insert_room,

  output logic       remove,
  output logic       active
);

  localparam int INDEX_W = $clog2(INSERT_DEPTH);
  localparam int COUNT_W = INDEX_W + 1;

  typedef struct packed {
    logic [4:0] entry;
    logic       diverted;
    flit_t      flit;
  } insert_t;

  // ring-awake hold and insertion permission
  logic [3:0] awake_history;
  logic [3:0] awake_run;
  logic       insert_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awake_history <= '0;
      awake_run <= '0;
      insert_allowed <= 1'b0;
    end else begin
      if (ring_awake) begin
        awake_history <= 4'd8;
      end else if (awake_history != '0) begin
        awake_history <= awake_history - 1'b1;
      end
      if (!ring_awake) begin
        awake_run <= '0;
      end else if (awake_run != 4'd8) begin
        awake_run <= awake_run + 1'b1;
      end
      insert_allowed <= ring_awake && (awake_run >= 4'd7);
    end
  end

  assign ring_awake_hold = ring_awake || (awake_history != '0);

  // insertion queue, one clock gate per entry
  insert_t              queue [INSERT_DEPTH];
  logic [INDEX_W-1:0]   queue_head;
  logic [INDEX_W-1:0]   queue_tail;
  logic [COUNT_W-1:0]   queue_count;
  logic [COUNT_W-1:0]   queue_more;
  logic [COUNT_W-1:0]   queue_less;
  logic                 queue_busy;
  insert_t              head_entry;
  logic                 insert;

  for (genvar i = 0; i < INSERT_DEPTH; i++) begin : g_entry
    logic    entry_write;
    logic    entry_clk;
    insert_t data;

    assign entry_write = insert_write && (queue_tail == INDEX_W'(i));

    rtr_clock_gate u_gate (
      .clk         (gated_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= '{entry: insert_entry, diverted: insert_diverted, flit: insert_flit};
    end

    assign queue[i] = data;
  end

  assign queue_busy = (queue_count != '0);
  assign queue_more = queue_count + 1'b1;
  assign queue_less = queue_count - 1'b1;
  assign head_entry = queue[queue_head];

  // the flit in the route register is already counted against the room
  assign insert_room = insert_write ? (queue_count < COUNT_W'(INSERT_DEPTH - 1)) : (queue_count < COUNT_W'(INSERT_DEPTH));

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (insert_write) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (insert) begin
        queue_head <= queue_head + 1'b1;
      end
      if (insert_write && !insert) begin
        queue_count <= queue_more;
      end else if (insert && !insert_write) begin
        queue_count <= queue_less;
      end
    end
  end

  // inbound station
  slot_t inbound_next;
  logic [2:0] head_wait;
  logic [2:0] head_wait_next;

  assign insert = !ring_far_in.valid && !ring_hold_in && insert_allowed && queue_busy;

  always_comb begin
    inbound_next = ring_far_in;
    if (insert) begin
      inbound_next = '{
        valid: 1'b1,
        outbound: 1'b0,
        port: port_id,
        entry: head_entry.entry,
        diverted: head_entry.diverted,
        declined: 1'b0,
        flit: head_entry.flit
      };
    end
  end

  // starvation hold toward the farther station
  always_comb begin
    head_wait_next = '0;
    if (queue_busy && !insert) begin
      head_wait_next = (head_wait == 3'd4) ? head_wait : head_wait + 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    ring_center_out <= inbound_next;
    if (!rst_n) begin
      ring_center_out.valid <= 1'b0;
      head_wait <= '0;
      ring_hold_out <= 1'b0;
    end else begin
      head_wait <= head_wait_next;
      ring_hold_out <= (head_wait_next == 3'd4);
    end
  end

  // outbound station
  slot_t outbound_next;

  assign remove = ring_center_in.valid && ring_center_in.outbound && (ring_center_in.port == port_id);

  always_comb begin
    outbound_next = ring_center_in;
    if (remove) begin
      outbound_next.valid = 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    ring_far_out <= outbound_next;
    if (!rst_n) begin
      ring_far_out.valid <= 1'b0;
    end
  end

  assign active = ring_far_out.valid || ring_center_out.valid || queue_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_busy <= 1'b0;
    end else begin
      ring_busy <= active;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) !(insert_write && (queue_count == COUNT_W'(INSERT_DEPTH)) && !insert));
  assert property (@(posedge clk) disable iff (!rst_n) !(ring_center_in.valid && ring_center_in.outbound) || ((ring_center_in.entry == '0) && !ring_center_in.declined));

endmodule
