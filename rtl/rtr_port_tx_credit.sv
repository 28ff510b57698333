module rtr_port_tx_credit
  import rtr_pkg::*;
(
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        port_enable,
  input  logic [3:0]  tx_credit,
  output logic        tx_sender_up,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_rst_n,
  input  logic        tx_up,
  input  logic [3:0]  take,
  input  logic [3:0]  take_waiting,
  input  logic [3:0]  leave,
  input  logic [3:0]  allow_spend,
  output logic [3:0]  allow_give,
  output logic [19:0] credit_count,
  output logic [3:0]  credit_ready,
  output logic        link_ok
);

  localparam int COUNT_W = 6;

  // sender up and running credit counts on tx_clk
  logic                    enable_tx;
  logic                    sender_up_q;
  logic [3:0][COUNT_W-1:0] received;
  logic [3:0][COUNT_W-1:0] received_gray;

  rtr_sync #(.WIDTH(1)) u_enable_sync (
    .clk (tx_clk),
    .d   (port_enable),
    .q   (enable_tx)
  );

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      sender_up_q <= 1'b0;
    end else begin
      sender_up_q <= enable_tx;
    end
  end

  assign tx_sender_up = sender_up_q && tx_rst_n;

  for (genvar v = 0; v < 4; v++) begin : g_received
    logic [COUNT_W-1:0] received_next;

    assign received_next = received[v] + 1'b1;

    always_ff @(posedge tx_clk) begin
      if (!tx_rst_n) begin
        received[v] <= '0;
        received_gray[v] <= '0;
      end else if (tx_credit[v]) begin
        received[v] <= received_next;
        received_gray[v] <= received_next ^ (received_next >> 1);
      end
    end
  end

  // credit arrivals on core_clk. tx_up is the transmit side's link state on tx_clk, so the core
  // counts the link up only after the transmit side does.
  logic                    tx_up_core;
  logic [3:0][COUNT_W-1:0] received_core;
  logic [3:0][COUNT_W-1:0] received_bin;
  logic [3:0][COUNT_W-1:0] seen;
  logic [3:0][1:0]         arrive;

  rtr_sync #(.WIDTH(1)) u_up_sync (
    .clk (clk),
    .d   (tx_up),
    .q   (tx_up_core)
  );

  rtr_sync #(.WIDTH(4 * COUNT_W)) u_received_sync (
    .clk (clk),
    .d   (received_gray),
    .q   (received_core)
  );

  assign link_ok = tx_up_core && write_rst_n;

  logic [3:0] spend_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spend_q <= '0;
    end else begin
      spend_q <= allow_spend;
    end
  end

  // downstream credits per VN are free, given to the top, or committed to a flit that has not yet
  // reached the transmit FIFO. the free count is signed.
  logic [3:0][COUNT_W-1:0] free;
  logic [3:0][1:0]         given;
  logic [3:0][COUNT_W-1:0] committed;

  for (genvar v = 0; v < 4; v++) begin : g_credit
    logic [COUNT_W-1:0] difference;
    logic               take_v;
    logic               leave_v;
    logic               give;
    logic               give_many;
    logic               give_last;
    logic               free_many;
    logic               free_one;
    logic [COUNT_W-1:0] free_base;
    logic [COUNT_W-1:0] committed_less;
    logic [COUNT_W-1:0] committed_more;
    logic [COUNT_W-1:0] committed_most;
    logic [COUNT_W-1:0] committed_kept;
    logic [COUNT_W-1:0] committed_taken;
    logic [COUNT_W-1:0] free_kept;
    logic [COUNT_W-1:0] free_taken;
    logic [COUNT_W-1:0] free_down;
    logic [COUNT_W-1:0] free_down_less;
    logic [COUNT_W-1:0] free_down_more;
    logic [COUNT_W-1:0] held_total;

    always_comb begin
      received_bin[v][COUNT_W-1] = received_core[v][COUNT_W-1];
      for (int i = COUNT_W - 2; i >= 0; i--) begin
        received_bin[v][i] = received_bin[v][i+1] ^ received_core[v][i];
      end
    end

    assign difference = received_bin[v] - seen[v];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        seen[v] <= '0;
        arrive[v] <= '0;
      end else begin
        seen[v] <= received_bin[v];
        arrive[v] <= link_ok ? difference[1:0] : '0;
      end
    end

    assign take_v = take[v];
    assign leave_v = leave[v];
    assign free_many = !free[v][COUNT_W-1] && (free[v] > COUNT_W'(1));
    assign free_one = (free[v] == COUNT_W'(1));
    assign credit_ready[v] = free_many || free_one;

    // a straight decision takes the last credit first. the last credit is spent either way, so only
    // the allowance pulse waits for the late route decision, and the counts do not.
    assign give_many = link_ok && (given[v] != 2'd2) && free_many;
    assign give_last = link_ok && (given[v] != 2'd2) && free_one;
    assign give = give_many || (give_last && !take_v);

    assign free_base = free[v] + COUNT_W'(arrive[v]);

    // both outcomes of the late straight decision are prepared from the early terms
    assign committed_less = committed[v] - 1'b1;
    assign committed_more = committed[v] + 1'b1;
    assign committed_most = committed[v] + COUNT_W'(2);

    always_comb begin
      case ({give_many || give_last, leave_v})
        2'b01: begin
          committed_kept = committed_less;
          committed_taken = committed[v];
        end
        2'b10: begin
          committed_kept = committed_more;
          committed_taken = give_many ? committed_most : committed_more;
        end
        2'b11: begin
          committed_kept = committed[v];
          committed_taken = give_many ? committed_more : committed[v];
        end
        default: begin
          committed_kept = committed[v];
          committed_taken = committed_more;
        end
      endcase
    end

    assign free_kept = (give_many || give_last) ? free_base - 1'b1 : free_base;
    assign free_taken = give_many ? free_base - COUNT_W'(2) : free_base - 1'b1;

    // while the link is down, free is held at minus the committed count, so that the credits of the
    // next link session first pay for flits committed in the last one.
    assign free_down = '0 - committed[v];
    assign free_down_less = free_down - 1'b1;
    assign free_down_more = free_down + 1'b1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free[v] <= '0;
        given[v] <= '0;
        committed[v] <= '0;
        allow_give[v] <= 1'b0;
      end else begin
        committed[v] <= take_v ? committed_taken : committed_kept;
        given[v] <= given[v] + 2'(give) - 2'(spend_q[v]);
        allow_give[v] <= give;
        if (!link_ok) begin
          case ({take_v, leave_v})
            2'b10: free[v] <= free_down_less;
            2'b01: free[v] <= free_down_more;
            default: free[v] <= free_down;
          endcase
        end else begin
          free[v] <= take_v ? free_taken : free_kept;
        end
      end
    end

    // reported count, never below zero
    assign held_total = free[v] + COUNT_W'(given[v]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[5*v+:5] <= '0;
      end else begin
        credit_count[5*v+:5] <= held_total[COUNT_W-1] ? '0 : held_total[4:0];
      end
    end

    // checks
    assert property (@(posedge clk) disable iff (!rst_n) !(spend_q[v] && (given[v] == '0) && !give));
    assert property (@(posedge clk) disable iff (!rst_n) given[v] <= 2'd2);
    assert property (@(posedge clk) disable iff (!rst_n) !(take_v && !credit_ready[v]));
    assert property (@(posedge clk) disable iff (!rst_n) !(take_v && give && free_one));
    assert property (@(posedge clk) disable iff (!rst_n) !(take_v && !take_waiting[v]));
    assert property (@(posedge clk) disable iff (!rst_n) !(leave_v && (committed[v] == '0)));
    assert property (@(posedge clk) disable iff (!rst_n) !link_ok || (difference <= COUNT_W'(3)));
    assert property (@(posedge clk) disable iff (!rst_n) !free[v][COUNT_W-1] || (free[v] >= COUNT_W'(64 - LINK_CREDITS)));
    assert property (@(posedge clk) disable iff (!rst_n) free[v][COUNT_W-1] || (free[v] <= COUNT_W'(LINK_CREDITS)));
  end

endmodule
