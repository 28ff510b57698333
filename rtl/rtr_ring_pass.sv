module rtr_ring_pass
  import rtr_pkg::*;
#(
  parameter logic DEST_Y = 1'b1
) (
  input  logic                 clk,
  input  logic                 ring_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 inject_allowed,

  input  slot_t                slot_in,
  output slot_t                slot_out,

  input  logic [3:0][3:0]      pending_zero,
  input  logic [1:0]           host_room_ok,
  output logic                 eject_want,
  output logic                 eject_class,
  output flit_t                eject_flit,
  input  logic                 eject_grant,
  output logic                 decline_valid,
  output logic [1:0]           decline_port,
  output logic [1:0]           decline_vn,

  output logic                 skip_valid,
  output logic [1:0]           skip_vn,
  output logic [1:0]           skip_port,
  output logic [4:0]           skip_entry,

  output logic                 wr_valid,
  output slot_t                wr_slot,
  output logic [ECC_W-1:0]     wr_check,
  input  logic                 wr_accept,

  input  logic                 inj_valid,
  input  slot_t                inj_slot,
  output logic                 inj_free,

  output logic                 stage_busy,
  output logic                 queue_busy
);

  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic [1:0] port;
    logic       diverted;
    flit_t      flit;
  } queue_entry_t;

  logic [1:0]       slot_vn;
  logic             slot_class;
  logic             host_bound;
  slot_t            eject_d;
  slot_t            eject_q;
  logic [ECC_W-1:0] check_d;
  logic [ECC_W-1:0] check_q;
  slot_t            buffer_d;
  slot_t            buffer_q;
  slot_t            inject_d;
  slot_t            inject_q;

  queue_entry_t     queue_entry [QUEUE_DEPTH];
  queue_entry_t     queue_head;
  queue_entry_t     queue_write;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       queue_count;
  logic             queue_pop;
  logic             queue_push;
  logic             bypass;
  logic             unused_inject_fields;

  // ejection stage

  assign slot_vn = slot_in.flit[VN_HI:VN_LO];
  assign slot_class = slot_in.flit[VN_HI];
  assign host_bound = slot_in.valid && !slot_in.outbound && !slot_in.declined && slot_in.flit[XHOPS_HI:XHOPS_LO] == '0 && slot_in.flit[YHOPS_HI:YHOPS_LO] == '0;

  assign eject_want = host_bound && pending_zero[slot_in.port][slot_vn] && host_room_ok[slot_class];
  assign eject_class = slot_class;
  assign eject_flit = slot_in.flit;

  // a host-bound flit that is not taken here must go through the turn buffer
  assign decline_valid = host_bound && !eject_grant;
  assign decline_port = slot_in.port;
  assign decline_vn = slot_vn;

  always_comb begin
    eject_d = slot_in;
    eject_d.valid = slot_in.valid && !eject_grant;
    eject_d.declined = slot_in.declined || decline_valid;
  end

  rtr_secded_enc u_encoder (
    .data  (slot_in.flit),
    .check (check_d)
  );

  always_ff @(posedge ring_clk) begin
    eject_q <= eject_d;
    check_q <= check_d;
    if (!rst_n) begin
      eject_q.valid <= 1'b0;
      eject_q.outbound <= 1'b0;
      eject_q.declined <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    skip_valid <= rst_n && eject_grant;
    skip_vn <= slot_vn;
    skip_port <= slot_in.port;
    skip_entry <= slot_in.entry;
  end

  // buffer stage

  assign wr_valid = eject_q.valid && !eject_q.outbound;
  assign wr_slot = eject_q;
  assign wr_check = check_q;

  always_comb begin
    buffer_d = eject_q;
    buffer_d.valid = eject_q.valid && !wr_accept;
  end

  always_ff @(posedge ring_clk) begin
    buffer_q <= buffer_d;
    if (!rst_n) begin
      buffer_q.valid <= 1'b0;
      buffer_q.outbound <= 1'b0;
      buffer_q.declined <= 1'b0;
    end
  end

  // injection queue

  assign queue_write.port = inj_slot.port;
  assign queue_write.diverted = inj_slot.diverted;
  assign queue_write.flit = inj_slot.flit;
  assign unused_inject_fields = ^{inj_slot.valid, inj_slot.outbound, inj_slot.entry, inj_slot.declined};

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_queue
    logic         entry_write;
    logic         entry_clk;
    queue_entry_t entry_q;

    assign entry_write = queue_push && write_pointer == 2'(index);

    rtr_clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= queue_write;
    end

    assign queue_entry[index] = entry_q;
  end

  assign queue_head = queue_entry[read_pointer];
  // a read that finds the queue empty and the slot free goes straight into the slot
  assign queue_pop = inject_allowed && !buffer_q.valid && queue_count != '0;
  assign bypass = inject_allowed && !buffer_q.valid && queue_count == '0 && inj_valid;
  assign queue_push = inj_valid && !bypass;
  assign inj_free = queue_pop || bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      write_pointer <= write_pointer + {1'b0, queue_push};
      read_pointer <= read_pointer + {1'b0, queue_pop};
      queue_count <= queue_count + {2'b0, queue_push} - {2'b0, queue_pop};
    end
  end

  // injection stage

  always_comb begin
    inject_d = buffer_q;
    if (queue_pop) begin
      inject_d.valid = 1'b1;
      inject_d.outbound = 1'b1;
      inject_d.port = queue_head.port;
      inject_d.entry = '0;
      inject_d.diverted = queue_head.diverted;
      inject_d.declined = 1'b0;
      inject_d.flit = queue_head.flit;
    end else if (bypass) begin
      inject_d.valid = 1'b1;
      inject_d.outbound = 1'b1;
      inject_d.port = queue_write.port;
      inject_d.entry = '0;
      inject_d.diverted = queue_write.diverted;
      inject_d.declined = 1'b0;
      inject_d.flit = queue_write.flit;
    end
  end

  always_ff @(posedge ring_clk) begin
    inject_q <= inject_d;
    if (!rst_n) begin
      inject_q.valid <= 1'b0;
      inject_q.outbound <= 1'b0;
      inject_q.declined <= 1'b0;
    end
  end

  assign slot_out = inject_q;

  assign stage_busy = eject_q.valid || buffer_q.valid || inject_q.valid;
  assign queue_busy = queue_count != '0;

  // checks

  outbound_stays_out: assert property (@(posedge clk) rst_n !== 1'b1 || !slot_in.valid || (!slot_in.outbound));

  grant_needs_want: assert property (@(posedge clk) rst_n !== 1'b1 || !eject_grant || eject_want);

  queue_no_overflow: assert property (@(posedge clk) rst_n !== 1'b1 || !queue_push || (queue_count != 3'(QUEUE_DEPTH)));

  inject_to_own_side: assert property (@(posedge clk) rst_n !== 1'b1 || !inj_valid || (inj_slot.port[1] == DEST_Y));

  accept_needs_request: assert property (@(posedge clk) rst_n !== 1'b1 || !wr_accept || wr_valid);

endmodule
