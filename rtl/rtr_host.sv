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
  input  logic [1:0]             wr_accept,

  output logic [1:0]             read_ok,
  input  logic [1:0]             read_want,
  input  logic [1:0]             read_take,
  output logic [1:0]             reserve_ok,
  input  logic [1:0]             reserve_take,
  output logic [1:0]             direct_ok,
  input  logic [1:0]             direct_take,

  input  logic [1:0]             eject_valid,
  input  logic [1:0]             eject_class,
  input  flit_t [1:0]            eject_flit,
  input  logic [1:0]             arrive_claimed,
  input  logic [1:0]             read_arrive,
  input  logic [1:0][1:0]        read_port,
  input  logic [1:0][1:0]        read_vn,

  input  logic [3:0]             decline_valid,
  input  logic [3:0][1:0]        decline_port,
  input  logic [3:0][1:0]        decline_vn,
  output logic [3:0][3:0]        pending_zero
);

  localparam int INPUT_DEPTH = 2;
  localparam int EJECT_DEPTH = 4;
  localparam int RING_DEPTH = EJECT_DEPTH - 1;
  localparam int CLASS_BIT = VN_HI - DATA_W;

  logic       gate_enable_d;
  logic       gate_enable_q;
  logic       host_clk;
  logic [1:0] class_busy;

  // regional clock gate

  assign gate_enable_d = !rst_n || ring_awake_hold || in_valid != '0 || class_busy != '0 || eject_valid != '0;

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

  for (genvar cls = 0; cls < 2; cls++) begin : g_class
    flit_t      in_entry [INPUT_DEPTH];
    flit_t      in_write;
    logic [1:0] in_count;
    logic [1:0] in_count_next;
    logic [1:0] in_base;
    logic       in_push;
    logic       in_pop;
    logic       in_ready_q;

    // input register with the class forced into the vn
    // entry 0 is always the head, so the turn buffer write starts at a register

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

    assign in_ready[cls] = in_ready_q && rst_n;
    assign wr_valid[cls] = in_count != '0;
    assign wr_flit[cls] = in_entry[0];

    // ejection queue
    // Flits arrive from both lanes' host stations into a ring of three entries, and the head register behind
    // it drives the port. The host's ready, which arrives late in the cycle, reaches only the head register's
    // clock gate and the counts.
    logic       arrive_first;
    logic       arrive_second;
    logic [1:0] ring_tail;
    logic [1:0] ring_head;
    logic [1:0] ring_count;
    logic [1:0] second_tail;
    logic       head_valid;
    logic       head_load;
    logic       head_clk;
    logic       pop;
    flit_t      ring_entry [RING_DEPTH];
    flit_t      head_flit;

    function automatic logic [1:0] ring_next(logic [1:0] index);
      return index == 2'(RING_DEPTH - 1) ? 2'd0 : index + 2'd1;
    endfunction

    assign arrive_first = eject_valid[0] && eject_class[0] == 1'(cls);
    assign arrive_second = eject_valid[1] && eject_class[1] == 1'(cls);
    assign second_tail = arrive_first ? ring_next(ring_tail) : ring_tail;
    assign pop = head_valid && out_ready[cls];
    assign head_load = (!head_valid || out_ready[cls]) && ring_count != '0;

    for (genvar index = 0; index < RING_DEPTH; index++) begin : g_eject
      logic  from_first;
      logic  from_second;
      logic  entry_clk;
      flit_t entry_q;

      assign from_first = arrive_first && ring_tail == 2'(index);
      assign from_second = arrive_second && second_tail == 2'(index);

      rtr_clock_gate u_gate (
        .clk         (host_clk),
        .enable      (from_first || from_second),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= from_first ? eject_flit[0] : eject_flit[1];
      end

      assign ring_entry[index] = entry_q;
    end

    rtr_clock_gate u_head_gate (
      .clk         (host_clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_flit <= ring_entry[ring_head];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ring_head <= '0;
        ring_tail <= '0;
        ring_count <= '0;
        head_valid <= 1'b0;
      end else begin
        if (head_load) begin
          ring_head <= ring_next(ring_head);
        end
        ring_tail <= arrive_second ? ring_next(second_tail) : second_tail;
        ring_count <= ring_count + 2'(arrive_first) + 2'(arrive_second) - 2'(head_load);
        head_valid <= head_load || (head_valid && !out_ready[cls]);
      end
    end

    assign out_valid[cls] = head_valid && rst_n;
    assign out_data[cls] = head_flit[DATA_W-1:0];
    assign out_sideband[cls] = head_flit[FLIT_W-1:DATA_W];

    // room arbiter
    // Three claims can meet on one class in a cycle: a read selected for the host, a reservation at the vn
    // station ahead of the host station, and a direct ejection at the host station of the other lane. Each
    // cycle sets one entry aside for each claim that may be made in the next, as far as the free entries go.
    // Claims come in runs, so the claims that were wanted in this cycle get their entries first, in an order
    // that rotates every cycle, and the others share what is left. A claim without its permit is not made.
    logic       claimed_arrival;
    logic       direct_arrival;
    logic [2:0] held;
    logic [2:0] held_next;
    logic [2:0] in_flight;
    logic [2:0] in_flight_next;
    logic [2:0] free_base;
    logic [1:0] late_claims;
    logic [1:0] first;
    logic [2:0] wanted;
    logic [2:0] permit_next;
    logic [2:0] permit_form [4];

    assign claimed_arrival = (arrive_first && arrive_claimed[0]) || (arrive_second && arrive_claimed[1]);
    assign direct_arrival = (arrive_first && !arrive_claimed[0]) || (arrive_second && !arrive_claimed[1]);
    assign held = {1'b0, ring_count} + {2'b0, head_valid};
    assign held_next = held + {2'b0, claimed_arrival} + {2'b0, direct_arrival} - {2'b0, pop};
    assign in_flight_next = in_flight + {2'b0, read_take[cls]} + {2'b0, reserve_take[cls]} - {2'b0, claimed_arrival};
    // The free entries of the next cycle are the depth less held_next and in_flight_next, where a claimed arrival
    // counts once in each and cancels: what is free now, less the claims taken in this cycle. Those claims come
    // late from the stations and the selector, so a permit set is formed for each count of them and the count
    // picks one. The host's ready arrives late too, so an entry that it frees counts as free a cycle later.
    assign free_base = 3'(EJECT_DEPTH) - held - in_flight;
    assign late_claims = 2'(read_take[cls]) + 2'(reserve_take[cls]) + 2'(direct_arrival);

    // A claim was wanted when a station took or declined a flit for it, or a host-bound read stood on offer. The
    // stations decide late, from slots that come from the partitions, so their claims count a cycle later.
    logic [2:1] station_wanted;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        station_wanted <= '0;
      end else begin
        station_wanted[1] <= reserve_take[cls] || decline_valid[cls];
        station_wanted[2] <= direct_take[cls] || decline_valid[3 - cls];
      end
    end

    assign wanted[0] = read_want[cls];
    assign wanted[2:1] = station_wanted;

    always_comb begin
      for (int late = 0; late < 4; late++) begin
        logic [2:0] left;

        permit_form[late] = '0;
        left = free_base - 3'(late);
        for (int round = 0; round < 2; round++) begin
          for (int step = 0; step < 3; step++) begin
            int claim;

            claim = (int'(first) + step) % 3;
            if (wanted[claim] == (round == 0) && left != '0) begin
              permit_form[late][claim] = 1'b1;
              left = left - 3'd1;
            end
          end
        end
      end
    end

    assign permit_next = permit_form[late_claims];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_flight <= '0;
        first <= '0;
        read_ok[cls] <= 1'b0;
        reserve_ok[cls] <= 1'b0;
        direct_ok[cls] <= 1'b0;
      end else begin
        in_flight <= in_flight_next;
        first <= first == 2'd2 ? 2'd0 : first + 2'd1;
        read_ok[cls] <= permit_next[0];
        reserve_ok[cls] <= permit_next[1];
        direct_ok[cls] <= permit_next[2];
      end
    end

    assign class_busy[cls] = in_count != '0 || held != '0 || in_flight != '0;

    input_accept_needs_valid: assert property (@(posedge clk) rst_n !== 1'b1 || !in_pop || (in_count != '0));

    eject_no_overflow: assert property (@(posedge clk) rst_n !== 1'b1 || (held_next + in_flight_next <= 3'(EJECT_DEPTH)));

    ring_no_overflow: assert property (@(posedge clk) rst_n !== 1'b1 ||
                                       ({1'b0, ring_count} + 3'(arrive_first) + 3'(arrive_second) - 3'(head_load) <= 3'(RING_DEPTH)));

    in_flight_no_underflow: assert property (@(posedge clk) rst_n !== 1'b1 || !claimed_arrival || (in_flight != '0));

    claims_have_permits: assert property (@(posedge clk) rst_n !== 1'b1 ||
                                          ((!read_take[cls] || read_ok[cls]) && (!reserve_take[cls] || reserve_ok[cls]) &&
                                           (!direct_take[cls] || direct_ok[cls])));

    storage_clock_open: assert property (@(posedge clk) rst_n !== 1'b1 || !(arrive_first || arrive_second || head_load) || gate_enable_q);
  end

  // one arrival of a class from each lane at most
  eject_classes_differ: assert property (@(posedge clk) rst_n !== 1'b1 || !(eject_valid[0] && eject_valid[1]) ||
                                         eject_class[0] != eject_class[1] || arrive_claimed[0] != arrive_claimed[1]);

  // count of declined host-bound flits per input and vn not yet ejected from the turn buffer
  // Each input and vn has one place where its flits can be declined: the first station on the lane it enters
  // that decides for its class.

  for (genvar source = 0; source < NUM_PORTS; source++) begin : g_source
    for (genvar vn = 0; vn < NUM_VNS; vn++) begin : g_vn
      logic [3:0] add;
      logic       remove;
      logic [4:0] count_q;
      logic       zero_q;

      for (genvar site = 0; site < 4; site++) begin : g_site
        assign add[site] = decline_valid[site] && decline_port[site] == 2'(source) && decline_vn[site] == 2'(vn);
      end
      assign remove = (read_arrive[0] && read_port[0] == 2'(source) && read_vn[0] == 2'(vn)) ||
                      (read_arrive[1] && read_port[1] == 2'(source) && read_vn[1] == 2'(vn));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count_q <= '0;
          zero_q <= 1'b1;
        end else begin
          count_q <= count_q + 5'(add != '0) - 5'(remove);
          zero_q <= count_q + 5'(add != '0) - 5'(remove) == '0;
        end
      end

      assign pending_zero[source][vn] = zero_q;

      pending_one_site: assert property (@(posedge clk) rst_n !== 1'b1 || $onehot0(add));

      pending_no_underflow: assert property (@(posedge clk) rst_n !== 1'b1 || !remove || (count_q != '0));

      // a read returns its entry's credit when it is selected and leaves the count when it reaches the host
      // station, so the reads in flight, at most the queue's depth, come on top of the input's credits
      pending_no_overflow: assert property (@(posedge clk) rst_n !== 1'b1 || (count_q <= 5'(LINK_CREDITS + EJECT_DEPTH)));
    end
  end

endmodule
