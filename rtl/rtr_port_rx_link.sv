module rtr_port_rx_link
  import rtr_pkg::*;
(
  input  logic       rx_clk,
  input  logic       rx_rst_n,
  input  logic       rx_valid,
  input  logic       rx_sender_up,
  input  logic       port_enable,
  input  logic       write_full,
  input  logic       write_room,
  input  logic       write_at_zero,
  output logic       write,
  output logic       write_clear,
  output logic       rx_ready,
  output logic       rx_up,
  output logic [3:0] rx_credit,

  input  logic       clk,
  input  logic       rst_n,
  input  logic       read_rst_n,
  input  logic [3:0] read_ring,
  input  logic [3:0] read_straight,
  input  logic [3:0] release_credit,
  output logic       link_up
);

  localparam int COUNT_W = 6;
  localparam logic [4:0] QUEUE_CREDITS = 5'(LINK_CREDITS);

  // receive side handshake
  logic       sender_up_rx;
  logic       enable_rx;
  logic       ack_rx;
  logic       ack;
  logic       request;
  logic       up;
  logic       request_next;
  logic       up_next;
  logic [1:0] settle;
  logic       ready_q;

  rtr_sync #(.WIDTH(3)) u_status_sync (
    .clk (rx_clk),
    .d   ({rx_sender_up, port_enable, ack}),
    .q   ({sender_up_rx, enable_rx, ack_rx})
  );

  always_comb begin
    request_next = request;
    up_next = up;
    if (!request) begin
      up_next = 1'b0;
      if (!ack_rx && sender_up_rx && enable_rx && (settle == 2'd3)) begin
        request_next = 1'b1;
      end
    end else if (!up) begin
      // a request is withdrawn only after its acknowledge, so the core always sees a full handshake
      if (ack_rx && sender_up_rx && enable_rx) begin
        up_next = 1'b1;
      end else if (ack_rx) begin
        request_next = 1'b0;
      end
    end else if (!ack_rx || !sender_up_rx || !enable_rx) begin
      request_next = 1'b0;
      up_next = 1'b0;
    end
  end

  // the write pointer is frozen until the core side has dropped its acknowledge, so that the
  // core never sees the pointer jump back to zero while it is still reading
  assign write_clear = !up && !ack_rx;
  assign write = rx_valid && rx_ready;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      request <= 1'b0;
      up <= 1'b0;
      settle <= '0;
      ready_q <= 1'b0;
    end else begin
      request <= request_next;
      up <= up_next;
      ready_q <= up_next && write_room;
      if (request || ack_rx || !write_at_zero) begin
        settle <= '0;
      end else if (settle != 2'd3) begin
        settle <= settle + 1'b1;
      end
    end
  end

  // outputs drop as soon as either reset is asserted
  assign rx_ready = ready_q && rx_rst_n;
  assign rx_up = up && rx_rst_n;

  // credit pulses toward the upstream transmitter. the first one waits until rx_up has been high
  // for four cycles, so the upstream's synchronizer has seen it and does not drop the credit.
  logic [1:0]              up_age;
  logic [3:0][COUNT_W-1:0] issued_gray;
  logic [3:0][COUNT_W-1:0] issued_rx;
  logic [3:0][COUNT_W-1:0] sent;
  logic [3:0][COUNT_W-1:0] sent_gray;
  logic [3:0][COUNT_W-1:0] sent_next;
  logic [3:0]              credit_pulse;
  logic [3:0]              credit_q;

  rtr_sync #(.WIDTH(4 * COUNT_W)) u_issued_sync (
    .clk (rx_clk),
    .d   (issued_gray),
    .q   (issued_rx)
  );

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n || !up) begin
      up_age <= '0;
    end else if (up_age != 2'd3) begin
      up_age <= up_age + 1'b1;
    end
  end

  for (genvar v = 0; v < 4; v++) begin : g_pulse
    assign credit_pulse[v] = up && up_next && (up_age == 2'd3) && (sent_gray[v] != issued_rx[v]);
    assign sent_next[v] = sent[v] + 1'b1;

    always_ff @(posedge rx_clk) begin
      if (!rx_rst_n || !up_next) begin
        sent[v] <= '0;
        sent_gray[v] <= '0;
        credit_q[v] <= 1'b0;
      end else begin
        credit_q[v] <= credit_pulse[v];
        if (credit_pulse[v]) begin
          sent[v] <= sent_next[v];
          sent_gray[v] <= sent_next[v] ^ (sent_next[v] >> 1);
        end
      end
    end
  end

  assign rx_credit = credit_q & {4{rx_rst_n}};

  // core side handshake
  logic request_core;
  logic waiting;

  rtr_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  always_ff @(posedge clk) begin
    if (!read_rst_n) begin
      waiting <= 1'b1;
      ack <= 1'b0;
    end else if (waiting) begin
      if (!request_core) begin
        waiting <= 1'b0;
      end
    end else begin
      ack <= request_core;
    end
  end

  assign link_up = ack;

  // upstream credit returns
  logic [3:0]              release_q;
  logic [3:0][4:0]         held;
  logic [3:0][4:0]         owed;
  logic [3:0][COUNT_W-1:0] issued;
  logic [3:0][COUNT_W-1:0] issued_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q <= '0;
    end else begin
      release_q <= release_credit;
    end
  end

  for (genvar v = 0; v < 4; v++) begin : g_return
    logic       ring_read;
    logic       straight;
    logic       issue;
    logic [4:0] held_base;
    logic [4:0] owed_base;
    logic [4:0] owed_down;

    assign ring_read = read_ring[v];
    assign straight = read_straight[v];
    assign issue = ack && (owed[v] != '0);
    assign held_base = held[v] - 5'(release_q[v]);
    assign owed_base = owed[v] + 5'(release_q[v]) - 5'(issue);
    assign issued_next[v] = issued[v] + 1'b1;

    // the head can still be read in the first cycle after the acknowledge falls
    assign owed_down = QUEUE_CREDITS - held[v] + 5'(release_q[v]) - 5'(ring_read);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[v] <= '0;
        owed[v] <= '0;
        issued[v] <= '0;
        issued_gray[v] <= '0;
      end else begin
        held[v] <= ring_read ? held_base + 1'b1 : held_base;
        if (!ack) begin
          owed[v] <= owed_down;
          issued[v] <= '0;
          issued_gray[v] <= '0;
        end else begin
          owed[v] <= straight ? owed_base + 1'b1 : owed_base;
          if (issue) begin
            issued[v] <= issued_next[v];
            issued_gray[v] <= issued_next[v] ^ (issued_next[v] >> 1);
          end
        end
      end
    end

    // checks
    assert property (@(posedge clk) disable iff (!rst_n) !(release_q[v] && (held[v] == '0)));
    assert property (@(posedge clk) disable iff (!rst_n) (6'(held[v]) + 6'(owed[v])) <= 6'(LINK_CREDITS));
    assert property (@(posedge clk) disable iff (!rst_n) !(ack && $past(ack)) || ($countones(issued_gray[v] ^ $past(issued_gray[v])) <= 1));
  end

  assert property (@(posedge rx_clk) disable iff (!rx_rst_n) !(write && write_full));
  assert property (@(posedge rx_clk) disable iff (!rx_rst_n) !(write && !up));
  assert property (@(posedge rx_clk) disable iff (!rx_rst_n) (credit_q == '0) || (up && $past(up) && $past(up, 2) && $past(up, 3) && $past(up, 4)));

endmodule
