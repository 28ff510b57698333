`timescale 1ns/1ps

module rtr_link_sink #(
  parameter int PORT = 0
) (
  input  logic                 clk,
  input  logic                 tx_valid,
  input  rtr_pkg::flit_t       tx_flit,
  output logic                 tx_ready,
  output logic [3:0]           tx_credit,
  output logic                 tx_up,
  input  logic                 tx_sender_up
);

  import rtr_pkg::*;
  import rtr_tb_pkg::*;
  import rtr_ref_model::*;
  import rtr_scoreboard::*;

  // the downstream router's 24-entry queue of each VN
  int held[4] = '{default: 0};
  int to_issue[4] = '{default: 0};
  int issued[4] = '{default: 0};
  int received[4] = '{default: 0};
  int free_at[4][$];
  bit up = 0;
  int up_cycles = 0;
  longint cycle = 0;
  int reset_edges = 0;
  bit offered = 0;
  rtr_pkg::flit_t offered_flit;

  initial begin
    tx_ready = 1'b0;
    tx_credit = '0;
    tx_up = 1'b0;
  end

  always @(negedge clk) begin
    bit sender;
    bit level;
    bit ready;
    bit [3:0] pulse;
    flit_t flit;
    logic [1:0] vn;

    cycle += 1;
    sender = (tx_sender_up === 1'b1);
    reset_edges = tx_in_reset[PORT] ? reset_edges + 1 : 0;

    if (judge) begin
      if (!tx_in_reset[PORT] && $isunknown({tx_valid, tx_sender_up}))
        error("x", $sformatf("%s tx_valid or tx_sender_up unknown", port_name(PORT)));
      if (reset_edges >= 2 && (tx_valid !== 1'b0 || tx_sender_up !== 1'b0))
        error("reset", $sformatf("%s tx_valid or tx_sender_up high during its tx reset", port_name(PORT)));
    end

    // receive side handshake, down while the transmitter is down and fresh credits when it comes up
    // a downstream receiver reset drops tx_up, keeping the entries past its receive FIFO, and so does a low level
    // queued by a test, one level a cycle
    level = 1'b1;
    if (down_levels[PORT].size() != 0)
      level = down_levels[PORT].pop_front();
    if (!judge || !sender || down_reset[PORT] || !level) begin
      if (up && !level)
        note($sformatf("%s tx_up dropped, link down", port_name(PORT)));
      else if (up)
        note($sformatf("%s %s, link down", port_name(PORT), sender ? "downstream receiver reset" : "tx_sender_up fell"));
      up = 1'b0;
    end else if (!up) begin
      up = 1'b1;
      note($sformatf("%s link up", port_name(PORT)));
      foreach (to_issue[v]) begin
        to_issue[v] = LINK_CREDITS - held[v];
        issued[v] = 0;
        received[v] = 0;
      end
    end
    tx_up <= up;
    down_up[PORT] = up;
    up_cycles = up ? up_cycles + 1 : 0;

    // a flit offered and not taken stays on the port while the link stays up
    if (judge && offered && up && !tx_in_reset[PORT] && !core_in_reset &&
        (tx_valid !== 1'b1 || tx_flit !== offered_flit))
      error("delivery", $sformatf("%s withdrew or changed a flit that was not taken", port_name(PORT)));

    // a flit is taken at the coming edge when valid and ready are both high, never while the link is down
    ready = up && random_below(16) >= tx_stall[PORT];
    offered = up && !ready && tx_valid === 1'b1;
    offered_flit = tx_flit;
    if (window_on && tx_valid !== 1'b1)
      tx_idle_window[PORT] += 1;
    tx_ready <= ready;
    if (judge && ready && tx_valid === 1'b1) begin
      flit = tx_flit;
      vn = vn_of(flit);
      if ($isunknown(vn)) begin
        error("data", $sformatf("%s flit with unknown vn", port_name(PORT)));
      end else begin
        held[vn] += 1;
        if (held[vn] > LINK_CREDITS)
          error("credit", $sformatf("%s overran the downstream queue of vn %0d", port_name(PORT), vn));
        received[vn] += 1;
        if (received[vn] > issued[vn])
          error("credit", $sformatf("%s sent vn %0d without a credit (%0d received, %0d credits given since the link came up)",
                                    port_name(PORT), vn, received[vn], issued[vn]));
        free_at[vn].push_back(cycle + consume_min[PORT] + random_below(consume_spread[PORT]));
      end
      if (window_on)
        window_flits[PORT] += 1;
      deliver(PORT, flit);
    end

    // entries freed by the downstream router
    foreach (free_at[v]) begin
      if (free_at[v].size() != 0 && free_at[v][0] <= cycle && !consume_hold[PORT]) begin
        void'(free_at[v].pop_front());
        held[v] -= 1;
        if (up)
          to_issue[v] += 1;
      end
    end

    // one credit per VN and cycle, the first in the fourth cycle of tx_up so that the transmitter has seen it
    pulse = '0;
    foreach (to_issue[v]) begin
      if (up && up_cycles >= 4 && to_issue[v] > 0 && !credit_hold[PORT][v]) begin
        pulse[v] = 1'b1;
        to_issue[v] -= 1;
        issued[v] += 1;
      end
      down_held[PORT][v] = held[v];
      down_to_issue[PORT][v] = to_issue[v];
    end
    tx_credit <= pulse;
  end

endmodule
