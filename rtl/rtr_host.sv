module rtr_host
  import rtr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   ring_awake_hold,
  output logic                   gate_open,

  input  logic [1:0]             in_valid,
  output logic [1:0]             in_ready,
  input  logic [1:0][DATA_W-1:0] in_data,
  input  logic [1:0][SIDE_W-1:0] in_sideband,
  output logic [1:0]             out_valid,
  input  logic [1:0]             out_ready,
  output logic [1:0][DATA_W-1:0] out_data,
  output logic [1:0][SIDE_W-1:0] out_sideband,

  output logic [1:0]             wr_valid,
  output flit_t [1:0]            wr_flit,
  output logic [1:0][ECC_W-1:0]  wr_check,
  input  logic [1:0]             wr_accept,

  input  logic [1:0]             sel,
  input  logic [1:0]             ej_valid,
  input  flit_t [1:0]            ej_flit,
  input  logic [1:0][1:0]        ej_port,
  input  logic [1:0][1:0]        ej_vn,
  input  logic [1:0]             ej_from_input,
  output logic [1:0]             room_ok,

  input  logic [1:0]             eject_want,
  input  logic [1:0]             eject_class,
  input  flit_t [1:0]            eject_flit,
  output logic [1:0]             eject_grant,
  input  logic [1:0]             decline_valid,
  input  logic [1:0][1:0]        decline_port,
  input  logic [1:0][1:0]        decline_vn,
  output logic [3:0][3:0]        pending_zero
);

  localparam int INPUT_DEPTH = 2;
  localparam int EJECT_DEPTH = 4;
  localparam int CLASS_BIT = VN_HI - DATA_W;

  logic       gate_enable_d;
  logic       gate_enable_q;
  logic       host_clk;
  logic [1:0] class_busy;
  logic       turn_q;
  logic       same_class;

  // regional clock gate

  assign gate_enable_d = !rst_n || ring_awake_hold || in_valid != '0 || class_busy != '0 || sel != '0 || ej_valid != '0 || eject_want != '0;

  always_ff @(posedge clk) begin
    gate_enable_q <= gate_enable_d;
  end

  rtr_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (scan_en),
    .gated_clk   (host_clk)
  );

  assign gate_open = gate_enable_q;

  // direct ejection, one pass per class and cycle, priority alternating

  assign same_class = eject_want[0] && eject_want[1] && eject_class[0] == eject_class[1];
  assign eject_grant[0] = eject_want[0] && !(same_class && turn_q);
  assign eject_grant[1] = eject_want[1] && !(same_class && !turn_q);

  always_ff @(posedge clk) begin
    turn_q <= rst_n && !turn_q;
  end

  for (genvar cls = 0; cls < 2; cls++) begin : g_class
    flit_t      in_entry [INPUT_DEPTH];
    flit_t      in_write;
    logic [1:0] in_count;
    logic [1:0] in_count_next;
    logic [1:0] in_base;
    logic       in_push;
    logic       in_pop;
    logic       in_ready_q;

    flit_t      out_entry [EJECT_DEPTH];
    logic [2:0] out_count;
    logic [2:0] out_count_next;
    logic [2:0] out_count_buffered;
    logic [2:0] out_claimed;
    logic [1:0] out_head;
    logic [1:0] out_tail;
    logic [1:0] ring_tail;
    logic       out_valid_q;
    logic       out_pop;
    logic       direct_from_first;
    logic       direct_from_second;
    logic       direct_write;
    flit_t      direct_flit;
    logic [2:0] reserved;
    logic [2:0] reserved_next;
    logic       room_q;

    // input register with the class forced into the vn
    // entry 0 is always the head, so the encoder and the turn buffer write start at a register

    assign in_push = in_valid[cls] && in_ready_q;
    assign in_pop = wr_accept[cls];
    assign in_base = in_count - {1'b0, in_pop};
    assign in_count_next = in_base + {1'b0, in_push};
    assign in_write = {in_sideband[cls][SIDE_W-1:CLASS_BIT+1], 1'(cls), in_sideband[cls][CLASS_BIT-1:0], in_data[cls]};

    for (genvar index = 0; index < INPUT_DEPTH; index++) begin : g_input
      logic  shift;
      logic  entry_clk;
      flit_t entry_next;
      flit_t entry_q;

      if (index < INPUT_DEPTH - 1) begin : g_shift
        assign shift = in_pop && in_count > 2'(index + 1);
        assign entry_next = in_count > 2'(index + 1) ? in_entry[index + 1] : in_write;
      end else begin : g_last
        assign shift = 1'b0;
        assign entry_next = in_write;
      end

      // the input entries hang on the ungated branch, so a transfer taken while the host region is
      // closed is still written
      rtr_clock_gate u_gate (
        .clk         (clk),
        .enable      (shift || (in_push && in_base == 2'(index))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= entry_next;
      end

      assign in_entry[index] = entry_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_count <= '0;
        in_ready_q <= 1'b0;
      end else begin
        in_count <= in_count_next;
        in_ready_q <= in_count_next != 2'(INPUT_DEPTH);
      end
    end

    assign in_ready[cls] = in_ready_q;
    assign wr_valid[cls] = in_count != '0;
    assign wr_flit[cls] = in_entry[0];

    rtr_secded_enc u_encoder (
      .data  (in_entry[0]),
      .check (wr_check[cls])
    );

    // ejection queue

    assign direct_from_first = eject_grant[0] && eject_class[0] == 1'(cls);
    assign direct_from_second = eject_grant[1] && eject_class[1] == 1'(cls);
    assign direct_write = direct_from_first || direct_from_second;
    assign direct_flit = direct_from_first ? eject_flit[0] : eject_flit[1];

    // The queue is a ring of four entries. Writes go to the tail and the port reads the head, so the host's ready,
    // which arrives late in the cycle, moves only the head and the count and never reaches an entry's data or clock
    // gate. A turn buffer result goes ahead of a direct ejection of the same cycle.
    assign out_pop = out_valid_q && out_ready[cls];
    assign out_count_buffered = out_count - {2'b0, out_pop} + {2'b0, ej_valid[cls]};
    assign out_count_next = out_count_buffered + {2'b0, direct_write};
    assign ring_tail = out_tail + {1'b0, ej_valid[cls]};

    for (genvar index = 0; index < EJECT_DEPTH; index++) begin : g_eject
      logic  from_buffer;
      logic  from_ring;
      logic  entry_clk;
      flit_t entry_q;

      assign from_buffer = ej_valid[cls] && out_tail == 2'(index);
      assign from_ring = direct_write && ring_tail == 2'(index);

      rtr_clock_gate u_gate (
        .clk         (host_clk),
        .enable      (from_buffer || from_ring),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= from_buffer ? ej_flit[cls] : direct_flit;
      end

      assign out_entry[index] = entry_q;
    end

    assign reserved_next = reserved + {2'b0, sel[cls]} - {2'b0, ej_valid[cls]};
    assign out_claimed = out_count_buffered + reserved_next;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_count <= '0;
        out_head <= '0;
        out_tail <= '0;
        out_valid_q <= 1'b0;
        reserved <= '0;
        room_q <= 1'b0;
      end else begin
        reserved <= reserved_next;
        out_head <= out_head + {1'b0, out_pop};
        out_tail <= ring_tail + {1'b0, direct_write};
        // a direct ejection decides late, so it only chooses between values formed from early terms
        if (direct_write) begin
          out_count <= out_count_buffered + 3'd1;
          out_valid_q <= 1'b1;
          room_q <= out_claimed <= 3'd1;
        end else begin
          out_count <= out_count_buffered;
          out_valid_q <= out_count_buffered != '0;
          room_q <= out_claimed <= 3'd2;
        end
      end
    end

    assign out_valid[cls] = out_valid_q;
    assign out_data[cls] = out_entry[out_head][DATA_W-1:0];
    assign out_sideband[cls] = out_entry[out_head][FLIT_W-1:DATA_W];
    assign room_ok[cls] = room_q;
    assign class_busy[cls] = in_count != '0 || out_count != '0 || reserved != '0;

    input_accept_needs_valid: assert property (@(posedge clk) rst_n !== 1'b1 || !in_pop || (in_count != '0));

    eject_no_overflow: assert property (@(posedge clk) rst_n !== 1'b1 || (out_count_next <= 3'(EJECT_DEPTH)));

    reserved_no_underflow: assert property (@(posedge clk) rst_n !== 1'b1 || !ej_valid[cls] || (reserved != '0));

    reserved_no_overflow: assert property (@(posedge clk) rst_n !== 1'b1 || !sel[cls] || room_q);

    result_has_class: assert property (@(posedge clk) rst_n !== 1'b1 || !ej_valid[cls] || (ej_vn[cls][1] == 1'(cls)));

    storage_clock_open: assert property (@(posedge clk) rst_n !== 1'b1 || !(ej_valid[cls] || direct_write) || gate_enable_q);
  end

  // count of declined host-bound flits per input and vn not yet ejected from the turn buffer

  for (genvar source = 0; source < NUM_PORTS; source++) begin : g_source
    for (genvar vn = 0; vn < NUM_VNS; vn++) begin : g_vn
      logic       add_first;
      logic       add_second;
      logic       remove;
      logic [4:0] count_after_remove;
      logic [4:0] count_q;
      logic       zero_q;

      assign add_first = decline_valid[0] && decline_port[0] == 2'(source) && decline_vn[0] == 2'(vn);
      assign add_second = decline_valid[1] && decline_port[1] == 2'(source) && decline_vn[1] == 2'(vn);
      assign remove = (ej_valid[0] && ej_from_input[0] && ej_port[0] == 2'(source) && ej_vn[0] == 2'(vn)) || (ej_valid[1] && ej_from_input[1] && ej_port[1] == 2'(source) && ej_vn[1] == 2'(vn));

      // the late decline only chooses among sums formed from early terms
      assign count_after_remove = count_q - {4'b0, remove};

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count_q <= '0;
          zero_q <= 1'b1;
        end else begin
          if (add_first && add_second) begin
            count_q <= count_after_remove + 5'd2;
          end else if (add_first || add_second) begin
            count_q <= count_after_remove + 5'd1;
          end else begin
            count_q <= count_after_remove;
          end
          zero_q <= count_after_remove == '0 && !add_first && !add_second;
        end
      end

      assign pending_zero[source][vn] = zero_q;

      pending_no_underflow: assert property (@(posedge clk) rst_n !== 1'b1 || !remove || (count_q != '0));

      pending_no_overflow: assert property (@(posedge clk) rst_n !== 1'b1 || (count_q <= 5'(LINK_CREDITS)));
    end
  end

endmodule
