`timescale 1ns/1ps

module rtr_link_source #(
  parameter int PORT = 0
) (
  input  logic                 clk,
  output logic                 rx_valid,
  output rtr_pkg::flit_t       rx_flit,
  input  logic                 rx_ready,
  input  logic [3:0]           rx_credit,
  input  logic                 rx_up,
  output logic                 rx_sender_up
);

  import rtr_pkg::*;
  import rtr_tb_pkg::*;
  import rtr_ref_model::*;
  import rtr_scoreboard::*;

  int credits[4] = '{default: 0};
  bit was_up = 0;
  int slot = 0;
  int gap = 0;
  int reset_edges = 0;
  int core_reset_edges = 0;
  int up_cycles = 0;

  initial begin
    rx_valid = 1'b0;
    rx_flit = '0;
    rx_sender_up = 1'b0;
  end

  // the generator's next flit, given the VNs that have a credit
  function automatic bit next_generated(bit [3:0] usable, output flit_t flit);
    int position;
    int dest;
    bit [3:0] allowed;
    logic [1:0] vn;
    int pick;
    int count;

    position = slot % 9;
    allowed = gen_vns[PORT];
    dest = -1;
    case (gen_mix[PORT])
      MIX_WORKLOAD: begin
        if (position == 2 || position == 5)
          dest = (PORT < 2) ? ((position == 2) ? 2 : 3) : ((position == 2) ? 0 : 1);
        else if (position == 8)
          dest = 4;
      end
      MIX_TURN: begin
        dest = (PORT < 2) ? 2 + slot % 2 : slot % 2;
        if (gen_turn_to[PORT] >= 0)
          dest = gen_turn_to[PORT];
      end
      MIX_EJECT: dest = 4;
      MIX_ANY: begin
        pick = random_below(9);
        if (pick < 3)
          dest = (pick == 2) ? 4 : ((PORT < 2) ? 2 + pick : pick);
      end
      default: dest = -1;
    endcase
    if (dest >= 0 && dest < 4 && PORT >= 2)
      allowed &= 4'b0101;
    allowed &= usable;
    if (allowed == 0)
      return 1'b0;

    count = 0;
    for (int v = 0; v < 4; v++)
      count += allowed[v];
    pick = random_below(count);
    vn = 0;
    for (int v = 0; v < 4; v++) begin
      if (allowed[v]) begin
        if (pick == 0)
          vn = 2'(v);
        pick -= 1;
      end
    end

    if (dest < 0)
      flit = straight_flit(PORT, vn);
    else if (dest == 4)
      flit = eject_flit(vn);
    else
      flit = turn_flit(PORT, dest, vn);
    slot += 1;
    return 1'b1;
  endfunction

  always @(negedge clk) begin
    bit link;
    bit up;
    bit ready;
    bit [3:0] usable;
    flit_t flit;
    bit send;

    rx_sender_up <= sender_on[PORT];
    link = (rx_up === 1'b1);
    // with send_while_up, an upstream whose port was disabled drops tx_sender_up at once and goes on sending until it
    // sees rx_up fall, as the slice's own transmitter does
    up = link && (sender_on[PORT] || send_while_up[PORT] && was_up);
    ready = (rx_ready === 1'b1);

    reset_edges = rx_in_reset[PORT] ? reset_edges + 1 : 0;
    up_cycles = link ? up_cycles + 1 : -1;
    core_reset_edges = core_in_reset ? core_reset_edges + 1 : 0;

    // port checks, once reset has acted
    if (judge) begin
      if (!rx_in_reset[PORT] && $isunknown({rx_up, rx_ready, rx_credit}))
        error("x", $sformatf("%s rx_up, rx_ready or rx_credit unknown", port_name(PORT)));
      if (ready && !link)
        error("reset", $sformatf("%s rx_ready high while rx_up is low", port_name(PORT)));
      if (reset_edges >= 2 && (ready || link || rx_credit !== 4'b0))
        error("reset", $sformatf("%s rx_ready, rx_up or rx_credit high during its rx reset", port_name(PORT)));
      if (core_reset_edges >= 6 && ready)
        error("reset", $sformatf("%s rx_ready high during the core reset", port_name(PORT)));
      if (!link && rx_credit !== 4'b0 && reset_edges < 2)
        error("credit", $sformatf("%s rx_credit while rx_up is low", port_name(PORT)));
      if (link && up_cycles < 3 && rx_credit !== 4'b0)
        error("credit", $sformatf("%s rx_credit in cycle %0d of rx_up, before the fourth", port_name(PORT), up_cycles + 1));
      if (link && !ready) begin
        ready_low_cycles[PORT] += 1;
        if (window_on)
          ready_low_window[PORT] += 1;
      end
    end

    // upstream credits, zero while the link is down
    if (!judge || !up) begin
      if (was_up) begin
        excuse_recent(PORT, 40);
        note($sformatf("%s link down at the upstream side", port_name(PORT)));
      end
      was_up = 1'b0;
      rx_link_up[PORT] = 1'b0;
      foreach (credits[v])
        credits[v] = 0;
    end else begin
      if (!was_up)
        note($sformatf("%s link up at the upstream side", port_name(PORT)));
      was_up = 1'b1;
      rx_link_up[PORT] = 1'b1;
      foreach (credits[v]) begin
        credits[v] += rx_credit[v];
        credit_returns[PORT][v] += rx_credit[v];
        if (credits[v] > LINK_CREDITS)
          error("credit", $sformatf("%s holds %0d credits of vn %0d, more than %0d", port_name(PORT), credits[v], v,
                                    LINK_CREDITS));
      end
    end
    foreach (credits[v])
      up_credits[PORT][v] = credits[v];

    // next transfer, taken at the coming rising edge
    send = 1'b0;
    if (poke_rx[PORT]) begin
      poke_rx[PORT] = 1'b0;
      flit = eject_flit(2'd2);
      refused(PORT, flit);
      rx_flit <= flit;
      rx_valid <= 1'b1;
      if (ready)
        error("reset", $sformatf("%s ready for a flit in the first cycle after its reset", port_name(PORT)));
    end else if (judge && up && ready) begin
      if (link_directed[PORT].size() != 0) begin
        flit = link_directed[PORT][0];
        if (credits[vn_of(flit)] > 0) begin
          void'(link_directed[PORT].pop_front());
          send = 1'b1;
        end
      end else if (gen_on[PORT] && gen_left[PORT] != 0) begin
        if (gap > 0) begin
          gap -= 1;
        end else begin
          foreach (credits[v])
            usable[v] = credits[v] > 0;
          if (next_generated(usable, flit)) begin
            send = 1'b1;
            gap = gen_gap[PORT];
            if (gen_left[PORT] > 0)
              gen_left[PORT] -= 1;
          end else if (window_on) begin
            credit_stall_window[PORT] += 1;
          end
        end
      end
      if (send) begin
        credits[vn_of(flit)] -= 1;
        up_credits[PORT][vn_of(flit)] = credits[vn_of(flit)];
        if (xhops_of(flit) == 0 && PORT < 2 || yhops_of(flit) == 0 && PORT >= 2)
          ring_entries[PORT][vn_of(flit)] += 1;
        sent(PORT, flit);
        rx_flit <= flit;
        rx_valid <= 1'b1;
      end else begin
        rx_valid <= 1'b0;
      end
    end else begin
      rx_valid <= 1'b0;
    end
  end

endmodule
