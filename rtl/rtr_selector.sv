module rtr_selector
  import rtr_pkg::*;
  import rtr_buffer_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    free_clk,
  input  logic                                    rst_n,
  input  logic                                    gate_open,

  input  cand_t [NUM_VNS-1:0][NUM_QUEUES-1:0]     cand,
  input  logic [NUM_VNS-1:0][1:0]                 bank_block,
  input  logic [NUM_CLASSES-1:0]                  host_read_ok,
  output logic [NUM_CLASSES-1:0]                  host_read_want,
  output logic [NUM_CLASSES-1:0]                  host_read_take,

  input  logic [NUM_PORTS-1:0]                    stage_grant,
  input  logic [NUM_PORTS-1:0][NUM_VNS-1:0]       allow_give,
  input  logic [NUM_CONSUMERS-1:0]                read_free,

  output logic [NUM_VNS-1:0][NUM_QUEUES-1:0]      select,
  output logic [NUM_VNS-1:0]                      read_request,
  output logic [NUM_VNS-1:0][6:0]                 read_entry,
  output sel_t [NUM_CONSUMERS-1:0]                sel,
  output logic [NUM_PORTS-1:0][NUM_VNS-1:0]       spend,
  output logic [NUM_PORTS-1:0][NUM_VNS-1:0]       divert_clear,
  output logic [NUM_CONSUMERS-1:0]                moved
);

  // consumer 2c + lane is the insertion queue of class c's station on that lane. Lane 0 feeds ypos and yneg,
  // lane 1 xpos and xneg.
  function automatic int consumer_of(int class_index, int lane);
    return 2 * class_index + lane;
  endfunction

  function automatic logic [1:0] lane_port(int lane, logic low);
    return {lane == 0, low};
  endfunction

  // counters and their flags, on the free-running clock
  logic [NUM_PORTS-1:0][2:0]              grant;
  logic [NUM_PORTS-1:0][NUM_VNS-1:0][1:0] allowance;
  logic [NUM_CONSUMERS-1:0][2:0]          inj_credit;
  logic [NUM_PORTS-1:0]                   spend_grant;
  logic [NUM_CONSUMERS-1:0]               spend_inj;

  logic [NUM_PORTS-1:0]                   grant_ok;
  logic [NUM_PORTS-1:0][NUM_VNS-1:0]      allow_one;
  logic [NUM_PORTS-1:0][NUM_VNS-1:0]      allow_two;
  logic [NUM_CONSUMERS-1:0]               credit_ok;
  logic [1:0][1:0]                        y_more;
  logic [NUM_PORTS-1:0][NUM_VNS-1:0]      enter_hold;

  function automatic logic [2:0] step(logic [2:0] count, logic up, logic down);
    if (up && !down) begin
      return count + 3'd1;
    end else if (down && !up) begin
      return count - 3'd1;
    end
    return count;
  endfunction

  // resources a pick may need, one flag per consumer, port, vn and need
  logic [NUM_CONSUMERS-1:0][15:0] ready;

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      grant <= '0;
      allowance <= '0;
      inj_credit <= {NUM_CONSUMERS{3'd4}};
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        grant[p] <= step(grant[p], stage_grant[p], spend_grant[p]);
        for (int v = 0; v < NUM_VNS; v++) begin
          allowance[p][v] <= 2'(step(3'(allowance[p][v]), allow_give[p][v], spend[p][v]));
        end
      end
      for (int k = 0; k < NUM_CONSUMERS; k++) begin
        inj_credit[k] <= step(inj_credit[k], read_free[k], spend_inj[k]);
      end
    end
  end

  // flags follow the counters without an adder on the way
  logic [NUM_PORTS-1:0]              grant_ok_next;
  logic [NUM_PORTS-1:0][NUM_VNS-1:0] allow_one_next;
  logic [NUM_PORTS-1:0][NUM_VNS-1:0] allow_two_next;
  logic [NUM_CONSUMERS-1:0]          credit_ok_next;
  logic [NUM_CONSUMERS-1:0][15:0]    ready_next;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      grant_ok_next[p] = stage_grant[p] || grant[p] >= 3'd2 || (grant_ok[p] && !spend_grant[p]);
      for (int v = 0; v < NUM_VNS; v++) begin
        allow_one_next[p][v] = allow_give[p][v] || allow_two[p][v] || (allow_one[p][v] && !spend[p][v]);
        allow_two_next[p][v] = allow_two[p][v] ? !(spend[p][v] && !allow_give[p][v]) :
                                                 allow_one[p][v] && allow_give[p][v] && !spend[p][v];
      end
    end
    for (int k = 0; k < NUM_CONSUMERS; k++) begin
      credit_ok_next[k] = read_free[k] || inj_credit[k] >= 3'd2 || (credit_ok[k] && !spend_inj[k]);
    end
    for (int k = 0; k < NUM_CONSUMERS; k++) begin
      for (int low = 0; low < 2; low++) begin
        for (int v = 0; v < NUM_VNS; v++) begin
          logic [1:0] p;

          p = lane_port(k % 2, 1'(low));
          ready_next[k][(low * 4 + v) * 2] = credit_ok_next[k] && grant_ok_next[p] && allow_one_next[p][v];
          ready_next[k][(low * 4 + v) * 2 + 1] = credit_ok_next[k] && grant_ok_next[p] && allow_two_next[p][v];
        end
      end
    end
  end

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      grant_ok <= '0;
      allow_one <= '0;
      allow_two <= '0;
      credit_ok <= '1;
      ready <= '0;
    end else begin
      grant_ok <= grant_ok_next;
      allow_one <= allow_one_next;
      allow_two <= allow_two_next;
      credit_ok <= credit_ok_next;
      ready <= ready_next;
    end
  end

  // adaptive preference only, so it may lag a cycle
  always_ff @(posedge free_clk) begin
    for (int x = 0; x < 2; x++) begin
      for (int y = 0; y < 2; y++) begin
        y_more[x][y] <= grant[2 + y] > grant[x];
      end
    end
  end

  // pick stage: one queue per vn for the next cycle, from counters that do not yet show this cycle's reads.
  // the queue offered now is left out, as it is read now or has missed its turn.
  pick_t [NUM_VNS-1:0]                current;
  pick_t [NUM_VNS-1:0]                current_next;
  pick_t [NUM_VNS-1:0][NUM_LANES-1:0] pick;
  logic  [NUM_VNS-1:0][NUM_LANES-1:0] offers;
  logic  [NUM_VNS-1:0]                won;
  logic  [NUM_CONSUMERS-1:0]          credit_ahead;

  // insertion room as it will stand next cycle, an offer standing now for the queue taken as granted. the entry
  // freed now is left out: its station learns that late, after its vn's write port has decided.
  always_comb begin
    for (int k = 0; k < NUM_CONSUMERS; k++) begin
      logic standing;

      standing = 1'b0;
      for (int v = 0; v < NUM_VNS; v++) begin
        if (v / 2 == k / 2) begin
          standing |= current[v].valid && current[v].consumer[k % 2];
        end
      end
      credit_ahead[k] = inj_credit[k] >= 3'd2 || (credit_ok[k] && !standing);
    end
  end

  for (genvar v = 0; v < NUM_VNS; v++) begin : g_pick
    localparam int CLASS = v / 2;
    localparam int HOST_LANE = host_lane(CLASS);

    pick_t [NUM_QUEUES-1:0] offer;
    logic  [NUM_QUEUES-1:0] upper;

    always_comb begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        logic [1:0] x_port;
        logic [1:0] y_port;
        logic       x_ok;
        logic       y_ok;
        logic       pick_y;
        logic       host_ok;

        x_port = {1'b0, cand[v][q].port_x};
        y_port = {1'b1, cand[v][q].port_y};
        x_ok = cand[v][q].opt_x && grant_ok[x_port] && credit_ahead[consumer_of(CLASS, 1)] &&
               (cand[v][q].need_two ? allow_two[x_port][cand[v][q].vn_out] :
                                      allow_one[x_port][cand[v][q].vn_out] && !enter_hold[x_port][cand[v][q].vn_out]);
        y_ok = cand[v][q].opt_y && grant_ok[y_port] && credit_ahead[consumer_of(CLASS, 0)] &&
               (cand[v][q].need_two ? allow_two[y_port][cand[v][q].vn_out] :
                                      allow_one[y_port][cand[v][q].vn_out] && !enter_hold[y_port][cand[v][q].vn_out]);
        pick_y = y_ok && (!x_ok || y_more[cand[v][q].port_x][cand[v][q].port_y]);
        host_ok = cand[v][q].hostbound && credit_ahead[consumer_of(CLASS, HOST_LANE)];

        offer[q].valid = cand[v][q].valid && !(current[v].valid && current[v].origin[q]);
        offer[q].origin = NUM_QUEUES'(1) << q;
        offer[q].host = host_ok;
        offer[q].consumer[HOST_LANE] = host_ok || (HOST_LANE == 0 ? pick_y : x_ok && !pick_y);
        offer[q].consumer[1 - HOST_LANE] = HOST_LANE == 0 ? x_ok && !pick_y : pick_y;
        offer[q].dest = pick_y ? y_port : x_port;
        offer[q].vn_out = cand[v][q].vn_out;
        offer[q].need_two = cand[v][q].need_two;
        offer[q].want = 16'(1) << {pick_y ? y_port[0] : x_port[0], cand[v][q].vn_out, cand[v][q].need_two};
        offer[q].entry = cand[v][q].entry;
        offer[q].out_diverted = cand[v][q].out_diverted;
        offer[q].moved = cand[v][q].moved;
        offer[q].clear_divert = cand[v][q].clear_divert;
        offer[q].header = cand[v][q].header;
      end
    end

    // round robin from the queue after the last one read, one pick for each lane
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
      logic [NUM_QUEUES-1:0] eligible;
      logic [NUM_QUEUES-1:0] masked;
      logic [NUM_QUEUES-1:0] first;

      always_comb begin
        for (int q = 0; q < NUM_QUEUES; q++) begin
          eligible[q] = offer[q].valid && offer[q].consumer[lane];
        end
        masked = eligible & upper;
        first = masked != '0 ? masked & (~masked + 1'b1) : eligible & (~eligible + 1'b1);
        pick[v][lane] = '0;
        for (int q = 0; q < NUM_QUEUES; q++) begin
          if (first[q]) begin
            pick[v][lane] = pick[v][lane] | offer[q];
          end
        end
        pick[v][lane].valid = eligible != '0;
        pick[v][lane].consumer = NUM_LANES'(1) << lane;
        pick[v][lane].host = pick[v][lane].host && lane == HOST_LANE;
        offers[v][lane] = eligible != '0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        upper <= '1;
      end else if (won[v]) begin
        upper <= ~(current[v].origin | (current[v].origin - 1'b1));
      end
    end
  end

  // lanes to vns. each vn offers the lane it prefers this cycle, or else the other one. the preferences
  // alternate and differ between the two vns of a class, so they seldom offer one queue.
  logic [NUM_VNS-1:0] prefer;

  always_comb begin
    for (int v = 0; v < NUM_VNS; v++) begin
      logic lane;

      lane = offers[v][prefer[v]] ? prefer[v] : !prefer[v];
      current_next[v] = pick[v][lane];
      current_next[v].valid = offers[v] != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VNS; v++) begin
      if (!rst_n) begin
        prefer[v] <= 1'(v % 2);
      end else begin
        prefer[v] <= !prefer[v];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VNS; v++) begin
      if (!rst_n) begin
        current[v].valid <= 1'b0;
      end else begin
        current[v].valid <= current_next[v].valid;
      end
      current[v][$bits(pick_t)-2:0] <= current_next[v][$bits(pick_t)-2:0];
    end
  end

  // a host-bound offer standing now asks the host's room arbiter for the next cycle's read permit
  always_comb begin
    host_read_want = '0;
    for (int v = 0; v < NUM_VNS; v++) begin
      host_read_want[v / 2] |= current[v].valid && current[v].host;
    end
  end

  // output ports shared by the two classes on a lane
  // Both stations of a lane spend the same staging grants, so a port takes one pick a cycle. The class that
  // does not hold a port's turn may pick it only when the other class's standing offer does not want it, and
  // the turn passes to the other class after each pick.
  logic [NUM_PORTS-1:0]                   port_turn;
  logic [NUM_CLASSES-1:0][NUM_PORTS-1:0]  port_wanted;
  logic [NUM_CLASSES-1:0][NUM_PORTS-1:0]  port_open;

  always_comb begin
    port_wanted = '0;
    for (int v = 0; v < NUM_VNS; v++) begin
      if (current[v].valid && !current[v].host) begin
        port_wanted[v / 2][current[v].dest] = 1'b1;
      end
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_open[c][p] = port_turn[p] == 1'(c) || !port_wanted[1 - c][p];
      end
    end
  end

  // grant stage: exact counters, one vn per consumer. While the region is closed its registers hold, so
  // only what reaches the free-running counters and the outputs is qualified by the gate.
  logic [NUM_CONSUMERS-1:0][NUM_VNS-1:0] consumer_request;
  logic [NUM_CONSUMERS-1:0][NUM_VNS-1:0] consumer_grant;

  always_comb begin
    consumer_request = '0;
    for (int v = 0; v < NUM_VNS; v++) begin
      logic live;

      live = current[v].valid && !bank_block[v][current[v].entry[0]];
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        int k;

        k = consumer_of(v / 2, lane);
        if (current[v].host) begin
          consumer_request[k][v] = live && current[v].consumer[lane] && host_read_ok[v / 2] && credit_ok[k];
        end else begin
          consumer_request[k][v] = live && current[v].consumer[lane] && |(current[v].want & ready[k]) &&
                                   port_open[v / 2][current[v].dest];
        end
      end
    end
  end

  for (genvar k = 0; k < NUM_CONSUMERS; k++) begin : g_consumer_arbiter
    rtr_rr_arbiter #(
      .WIDTH (2)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (consumer_request[k][2 * (k / 2) +: 2]),
      .update  (1'b1),
      .grant   (consumer_grant[k][2 * (k / 2) +: 2])
    );

    if (k / 2 == 0) begin : g_request_class
      assign consumer_grant[k][3:2] = '0;
    end else begin : g_response_class
      assign consumer_grant[k][1:0] = '0;
    end
  end

  always_comb begin
    for (int v = 0; v < NUM_VNS; v++) begin
      won[v] = 1'b0;
      for (int k = 0; k < NUM_CONSUMERS; k++) begin
        won[v] |= consumer_grant[k][v];
      end
      select[v] = won[v] ? current[v].origin : '0;
      read_request[v] = won[v];
      read_entry[v] = current[v].entry;
    end
  end

  // granted reads
  always_comb begin
    for (int k = 0; k < NUM_CONSUMERS; k++) begin
      sel[k] = '0;
      for (int v = 0; v < NUM_VNS; v++) begin
        if (consumer_grant[k][v]) begin
          sel[k].valid = 1'b1;
          sel[k].host = sel[k].host | current[v].host;
          sel[k].vn = sel[k].vn | 2'(v);
          sel[k].entry = sel[k].entry | current[v].entry;
          sel[k].vn_out = sel[k].vn_out | current[v].vn_out;
          sel[k].dest = sel[k].dest | current[v].dest;
          sel[k].out_diverted = sel[k].out_diverted | current[v].out_diverted;
          sel[k].moved = sel[k].moved | current[v].moved;
          sel[k].clear_divert = sel[k].clear_divert | current[v].clear_divert;
          sel[k].header = sel[k].header | current[v].header;
          for (int q = 0; q < NUM_QUEUES; q++) begin
            if (current[v].origin[q]) begin
              sel[k].source = sel[k].source | 3'(q);
            end
          end
        end
      end
    end
  end

  // spends and side effects, straight from the winners
  always_comb begin
    spend = '0;
    divert_clear = '0;
    spend_inj = '0;
    moved = '0;
    host_read_take = '0;
    for (int v = 0; v < NUM_VNS; v++) begin
      logic port_won;
      logic host_won;

      port_won = 1'b0;
      host_won = 1'b0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        port_won |= gate_open && consumer_grant[consumer_of(v / 2, lane)][v] && !current[v].host;
        host_won |= gate_open && consumer_grant[consumer_of(v / 2, lane)][v] && current[v].host;
      end
      spend[current[v].dest][current[v].vn_out] |= port_won;
      host_read_take[v / 2] |= host_won;
      for (int q = 0; q < 4; q++) begin
        divert_clear[q][v] = gate_open && won[v] && current[v].origin[q] && current[v].clear_divert;
      end
    end
    for (int k = 0; k < NUM_CONSUMERS; k++) begin
      spend_inj[k] = gate_open && |consumer_grant[k];
      moved[k] = gate_open && sel[k].valid && sel[k].moved;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      spend_grant[p] = |spend[p];
    end
  end

  // entering heads at a busy port. continuing heads spend each allowance credit as it arrives, so the count
  // never reaches the two that an entering head needs. while an entering head waits for a port and vn, the
  // wait count holds continuing heads off that allowance for 24 of every 32 cycles, from the eighth on. the
  // other 8 keep continuing flits moving, which the bubble rule relies on when the downstream stays full.
  localparam int ENTER_WAIT = 8;

  logic [NUM_PORTS-1:0][NUM_VNS-1:0]      enter_want;
  logic [NUM_PORTS-1:0][NUM_VNS-1:0]      enter_spent;
  logic [NUM_PORTS-1:0][NUM_VNS-1:0][4:0] enter_wait;

  always_comb begin
    enter_want = '0;
    for (int v = 0; v < NUM_VNS; v++) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (cand[v][q].valid && cand[v][q].need_two) begin
          enter_want[{1'b0, cand[v][q].port_x}][cand[v][q].vn_out] |= cand[v][q].opt_x;
          enter_want[{1'b1, cand[v][q].port_y}][cand[v][q].vn_out] |= cand[v][q].opt_y;
        end
      end
    end
    enter_spent = '0;
    for (int v = 0; v < NUM_VNS; v++) begin
      enter_spent[current[v].dest][current[v].vn_out] |= gate_open && won[v] && !current[v].host && current[v].need_two;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int v = 0; v < NUM_VNS; v++) begin
        enter_hold[p][v] = enter_wait[p][v] >= 5'(ENTER_WAIT);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int v = 0; v < NUM_VNS; v++) begin
        if (!rst_n || !enter_want[p][v] || enter_spent[p][v]) begin
          enter_wait[p][v] <= '0;
        end else begin
          enter_wait[p][v] <= enter_wait[p][v] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      port_turn <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (spend_grant[p]) begin
          port_turn[p] <= !(spend[p][3] || spend[p][2]);
        end
      end
    end
  end

  // counters stay in range, and a port takes one pick a cycle
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port_check
    grant_no_underflow: assert property (@(posedge free_clk) disable iff (!rst_n) !spend_grant[p] || grant[p] != '0);
    grant_no_overflow: assert property (@(posedge free_clk) disable iff (!rst_n) !(stage_grant[p] && !spend_grant[p]) || (grant[p] != '1));
    one_pick_per_port: assert property (@(posedge free_clk) disable iff (!rst_n) $onehot0(spend[p]));
    for (genvar v = 0; v < NUM_VNS; v++) begin : g_vn_check
      allowance_no_underflow: assert property (@(posedge free_clk) disable iff (!rst_n) !spend[p][v] || allowance[p][v] != '0);
      allowance_no_overflow: assert property (@(posedge free_clk) disable iff (!rst_n) !(allow_give[p][v] && !spend[p][v]) || (allowance[p][v] < 2'd2));
    end
  end

  for (genvar k = 0; k < NUM_CONSUMERS; k++) begin : g_inj_check
    credit_no_underflow: assert property (@(posedge free_clk) disable iff (!rst_n) !spend_inj[k] || inj_credit[k] != '0);
    credit_no_overflow: assert property (@(posedge free_clk) disable iff (!rst_n) !(read_free[k] && !spend_inj[k]) || (inj_credit[k] < 3'd4));
  end

  host_reads_permitted: assert property (@(posedge free_clk) disable iff (!rst_n) (host_read_take & ~host_read_ok) == '0);

endmodule
