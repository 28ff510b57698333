module rtr_vn_station
  import rtr_pkg::*;
  import rtr_buffer_pkg::*;
#(
  parameter logic CLASS = 1'b0,
  parameter logic AHEAD = 1'b0,
  parameter logic DEST_Y = 1'b1
) (
  input  logic                 clk,
  input  logic                 ring_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 inject_allowed,
  input  logic                 hold_in,
  output logic                 hold_out,

  input  slot_t                slot_in,
  output slot_t                slot_out,

  output logic [1:0]           wr_request,
  output logic                 wr_cancel,
  output logic                 wr_marked,
  output slot_t                wr_slot,
  input  logic [1:0]           wr_accept,

  input  logic                 reserve_ok,
  input  logic [3:0][3:0]      pending_zero,
  output logic                 reserve_take,
  output logic                 decline_valid,
  output logic [1:0]           decline_port,
  output logic [1:0]           decline_vn,

  input  logic                 read_valid,
  input  read_t                read_data,
  output logic                 read_free,

  output logic                 stage_busy,
  output logic                 queue_busy
);

  localparam int QUEUE_DEPTH = 4;

  logic [1:0] slot_vn;
  logic       inbound;
  logic       mine;
  logic       hostbound;
  logic       fresh;
  logic       pass_on;
  logic       write_want;
  logic       written;
  slot_t      through;
  slot_t      inserted;
  slot_t      stage_d;
  slot_t      stage_q;

  // removal into the write ports of the station's two vns

  assign slot_vn = slot_in.flit[VN_HI:VN_LO];
  assign inbound = slot_in.valid && !slot_in.outbound;
  assign mine = slot_vn[1] == CLASS;
  assign hostbound = host_bound(slot_in.flit);

  // a host-bound flit of this class that no station has declined yet goes on to the host station only with
  // room reserved there and no earlier flit of its input and vn waiting in the turn buffer
  // The write request leaves before the pass-on decision, which only cancels it, so that the other lane's station
  // does not wait for this one's reservation through the shared write port.
  assign fresh = AHEAD && inbound && mine && hostbound && !slot_in.declined;
  assign pass_on = fresh && reserve_ok && pending_zero[slot_in.port][slot_vn];
  assign write_want = inbound && mine && !pass_on;

  assign wr_request[0] = inbound && mine && !slot_vn[0];
  assign wr_request[1] = inbound && mine && slot_vn[0];
  assign wr_cancel = pass_on;
  assign wr_marked = slot_marked(slot_in);
  assign wr_slot = slot_in;
  assign written = |(wr_request & wr_accept);

  assign reserve_take = pass_on;
  assign decline_valid = fresh && !pass_on;
  assign decline_port = slot_in.port;
  assign decline_vn = slot_vn;

  always_comb begin
    through = slot_in;
    if (written) begin
      through.valid = 1'b0;
    end else if (write_want) begin
      through.declined = 1'b1;
      through.diverted = slot_in.diverted || hostbound;
    end
  end

  // insertion queue, one clock gate per entry

  read_t      queue_entry [QUEUE_DEPTH];
  read_t      queue_head;
  read_t      insert_read;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] queue_count;
  logic       queue_push;
  logic       queue_pop;
  logic       bypass;
  logic       insert;
  logic [2:0] head_wait;
  logic [2:0] head_wait_next;

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_queue
    logic  entry_write;
    logic  entry_clk;
    read_t entry_q;

    assign entry_write = queue_push && write_pointer == 2'(index);

    rtr_clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= read_data;
    end

    assign queue_entry[index] = entry_q;
  end

  // a station inserts into a slot that reaches it empty or that it empties into a write port
  assign queue_head = queue_entry[read_pointer];
  assign insert = (!slot_in.valid || written) && inject_allowed && !hold_in && (queue_count != '0 || read_valid);
  assign queue_pop = insert && queue_count != '0;
  assign bypass = insert && queue_count == '0;
  assign queue_push = read_valid && !bypass;
  // the insertion decides late, after the vn's write port, so its credit reaches the selector a cycle later
  always_ff @(posedge clk) begin
    read_free <= rst_n && insert;
  end
  assign insert_read = queue_count != '0 ? queue_head : read_data;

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

  always_comb begin
    inserted = '0;
    inserted.valid = 1'b1;
    inserted.outbound = 1'b1;
    inserted.port = insert_read.port;
    inserted.diverted = insert_read.diverted;
    inserted.declined = insert_read.host;
    inserted.flit = insert_read.flit;
    if (insert_read.host) begin
      inserted.entry = {2'b00, insert_read.from_input, insert_read.vn};
    end
  end

  assign stage_d = insert ? inserted : through;

  always_ff @(posedge ring_clk) begin
    stage_q <= stage_d;
    if (!rst_n) begin
      stage_q.valid <= 1'b0;
      stage_q.outbound <= 1'b0;
      stage_q.declined <= 1'b0;
    end
  end

  assign slot_out = stage_q;

  // starvation hold toward the stations upstream on the lane
  always_comb begin
    head_wait_next = '0;
    if ((queue_count != '0 || read_valid) && !insert) begin
      head_wait_next = head_wait == 3'd4 ? head_wait : head_wait + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_wait <= '0;
      hold_out <= 1'b0;
    end else begin
      head_wait <= head_wait_next;
      hold_out <= head_wait_next == 3'd4;
    end
  end

  assign stage_busy = stage_q.valid;
  assign queue_busy = queue_count != '0;

  // checks

  fresh_only_ahead: assert property (@(posedge clk) rst_n !== 1'b1 || AHEAD || !fresh);

  host_reads_on_own_lane: assert property (@(posedge clk) rst_n !== 1'b1 || !read_valid || !read_data.host ||
                                           DEST_Y == (host_lane(int'(CLASS)) == 0));

  inject_to_own_side: assert property (@(posedge clk) rst_n !== 1'b1 || !read_valid || read_data.host ||
                                       read_data.port[1] == DEST_Y);

  queue_no_overflow: assert property (@(posedge clk) rst_n !== 1'b1 || !queue_push || queue_count != 3'(QUEUE_DEPTH));

  accept_needs_request: assert property (@(posedge clk) rst_n !== 1'b1 || (wr_accept & ~wr_request) == '0);

  no_accept_on_pass: assert property (@(posedge clk) rst_n !== 1'b1 || !pass_on || wr_accept == '0);

endmodule
