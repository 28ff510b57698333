module rtr_queue_ctrl
  import rtr_buffer_pkg::*;
#(
  parameter logic [1:0] VN = 2'd0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              write_done,
  input  logic [6:0]                        write_entry,
  input  logic [HEADER_W-1:0]               write_header,

  input  logic [1:0]                        skip_valid,
  input  logic [1:0][6:0]                   skip_index,

  input  logic                              host_alloc,
  output logic [4:0]                        host_tail,
  output logic                              host_free_ok,

  input  logic [NUM_QUEUES-1:0]             select,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]                        timeout,
  /* verilator lint_on UNUSEDSIGNAL */

  output cand_t [NUM_QUEUES-1:0]            cand,
  output logic [3:0]                        release_input,
  output logic [NUM_QUEUES-1:0]             parity_error,
  output logic [3:0]                        drop_divert,
  output logic                              occupied
);

  localparam int ENTRIES = 128;
  localparam logic ESCAPE = VN[0];

  logic [ENTRIES-1:0]                written;
  logic [INPUT_AREA-1:0]             skipped;
  logic [ENTRIES-1:0][HEADER_W-1:0]  header_copy;
  logic [ENTRIES-1:0]                copy_enable;
  logic [ENTRIES-1:0]                copy_clk;

  logic [ENTRIES-1:0]                clear_entry;
  logic [NUM_QUEUES-1:0]             advance;

  // header copies, one clock gate per entry
  for (genvar n = 0; n < ENTRIES; n++) begin : g_copy
    assign copy_enable[n] = write_done && write_entry == 7'(n);

    rtr_clock_gate u_gate (
      .clk         (clk),
      .enable      (copy_enable[n]),
      .test_enable (scan_en),
      .gated_clk   (copy_clk[n])
    );

    logic [HEADER_W-1:0] stored;

    always_ff @(posedge copy_clk[n]) begin
      stored <= write_header;
    end

    assign header_copy[n] = stored;
  end

  // entry status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      written <= (written & ~clear_entry) | copy_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skipped <= '0;
    end else begin
      for (int n = 0; n < INPUT_AREA; n++) begin
        if ((skip_valid[0] && skip_index[0] == 7'(n)) || (skip_valid[1] && skip_index[1] == 7'(n))) begin
          skipped[n] <= 1'b1;
        end else if (clear_entry[n]) begin
          skipped[n] <= 1'b0;
        end
      end
    end
  end

  assign occupied = |written || |skipped;

  // queues
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    localparam int SIZE = q < 4 ? INPUT_ENTRIES : 32;
    localparam int BASE = q * INPUT_ENTRIES;
    localparam logic HOST = q == 4;

    logic [4:0]          head;
    logic [SIZE-1:0]     head_onehot;
    logic                head_written;
    logic                head_skipped;
    logic [HEADER_W-1:0] head_header;
    logic                parity_bad;
    logic                drop;
    logic                moved;
    cand_t               next;

    always_comb begin
      head_written = 1'b0;
      head_skipped = 1'b0;
      head_header = '0;
      for (int i = 0; i < SIZE; i++) begin
        head_onehot[i] = head == 5'(i);
        head_written |= head_onehot[i] & written[BASE + i];
        head_header |= {HEADER_W{head_onehot[i]}} & header_copy[BASE + i];
        if (!HOST) begin
          head_skipped |= head_onehot[i] & skipped[BASE + i];
        end
      end
    end

    // a head with a bad header copy is dropped a cycle later, from the candidate register
    assign parity_bad = ^head_header;
    assign drop = cand[q].drop;
    assign parity_error[q] = drop;
    assign advance[q] = select[q] || head_skipped || drop;

    // the entry left behind is cleared a cycle later, off the selection path
    logic advanced;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        advanced <= 1'b0;
      end else begin
        advanced <= advance[q];
      end
    end

    for (genvar i = 0; i < SIZE; i++) begin : g_clear
      assign clear_entry[BASE + i] = advanced && head_onehot[(i + 1) % SIZE];
    end

    // only a written head is read
    assert property (@(posedge clk) disable iff (!rst_n) !select[q] || head_written && !parity_bad && !drop);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head <= '0;
      end else if (advance[q]) begin
        head <= head == 5'(SIZE - 1) ? '0 : head + 5'd1;
      end
    end

    // adaptive timeout, sticky until the head leaves. Both are cleared a cycle after the advance, when the
    // candidate is invalid anyway, and the flag is masked meanwhile for the next head.
    if (!ESCAPE) begin : g_timeout
      logic [9:0] wait_count;
      logic       waiting;
      logic       moved_flag;

      assign waiting = cand[q].valid && !select[q];

      always_ff @(posedge clk) begin
        if (!rst_n || advanced) begin
          wait_count <= '0;
          moved_flag <= 1'b0;
        end else if (waiting) begin
          if (wait_count + 10'd1 >= timeout) begin
            moved_flag <= 1'b1;
          end else begin
            wait_count <= wait_count + 10'd1;
          end
        end
      end

      assign moved = moved_flag && !advanced;
    end else begin : g_no_timeout
      assign moved = 1'b0;
    end

    // route options of the head
    always_comb begin
      logic diverted;
      logic has_x;
      logic has_y;

      diverted = !HOST && head_header[12];
      has_x = head_header[10:6] != '0;
      has_y = head_header[4:0] != '0;

      next.valid = head_written && !parity_bad && !select[q];
      next.drop = head_written && parity_bad && !drop;
      next.entry = 7'(BASE) + 7'(head);
      next.hostbound = !has_x && !has_y;
      next.port_x = !head_header[11];
      next.port_y = !head_header[5];
      next.need_two = 1'b0;
      next.opt_x = 1'b0;
      next.opt_y = 1'b0;
      next.vn_out = VN | {1'b0, moved};
      next.moved = moved;
      next.out_diverted = diverted && !moved;
      next.clear_divert = diverted && moved;
      next.header = head_header[11:0];

      if (next.hostbound) begin
        next.opt_x = 1'b0;
      end else if (diverted && !moved) begin
        // kept output: the queue's own port, continuing in its dimension
        next.opt_x = q < 2;
        next.opt_y = q >= 2;
        next.port_x = 1'(q % 2);
        next.port_y = 1'(q % 2);
      end else if (ESCAPE || moved) begin
        next.opt_x = has_x;
        next.opt_y = !has_x;
        next.need_two = 1'b1;
      end else begin
        next.opt_x = has_x;
        next.opt_y = has_y;
      end
    end

    logic  cand_valid;
    logic  cand_drop;
    cand_t cand_body;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cand_valid <= 1'b0;
        cand_drop <= 1'b0;
      end else begin
        cand_valid <= next.valid;
        cand_drop <= next.drop;
      end
    end

    always_ff @(posedge clk) begin
      cand_body <= next;
    end

    always_comb begin
      cand[q] = cand_body;
      cand[q].valid = cand_valid;
      cand[q].drop = cand_drop;
    end

    if (!HOST) begin : g_input
      assign release_input[q] = advance[q];
      assign drop_divert[q] = drop && (cand[q].out_diverted || cand[q].clear_divert);
    end
  end

  // host queue allocation
  logic [5:0] host_free;
  logic [5:0] host_free_next;

  always_comb begin
    host_free_next = host_free;
    if (host_alloc && !advance[4]) begin
      host_free_next = host_free - 6'd1;
    end else if (advance[4] && !host_alloc) begin
      host_free_next = host_free + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_tail <= '0;
      host_free <= 6'd32;
      host_free_ok <= 1'b1;
    end else begin
      if (host_alloc) begin
        host_tail <= host_tail + 5'd1;
      end
      host_free <= host_free_next;
      host_free_ok <= host_free_next != '0;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !host_alloc || host_free_ok);
  assert property (@(posedge clk) disable iff (!rst_n) host_free <= 6'd32);

endmodule
