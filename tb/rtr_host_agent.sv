`timescale 1ns/1ps

module rtr_host_agent (
  input  logic          clk,
  output logic [1:0]    in_valid,
  input  logic [1:0]    in_ready,
  output logic [1:0][255:0] in_data,
  output logic [1:0][15:0]  in_sideband,
  input  logic [1:0]    out_valid,
  output logic [1:0]    out_ready,
  input  logic [1:0][255:0] out_data,
  input  logic [1:0][15:0]  out_sideband
);

  import rtr_pkg::*;
  import rtr_tb_pkg::*;
  import rtr_ref_model::*;
  import rtr_scoreboard::*;

  real gen_start_ns = 0.0;
  int generated = 0;
  int next_port = 0;
  int reset_edges = 0;
  int since_release = 0;
  bit [1:0] ready_seen = 0;
  bit gen_was_on = 0;
  bit [1:0] offered = '0;
  logic [1:0][271:0] offered_flit;
  bit [1:0] handing = '0;

  initial begin
    in_valid = '0;
    out_ready = '0;
    in_data = '0;
    in_sideband = '0;
  end

  // paced host traffic, one flit every host_gen_interval_ns on average
  function automatic void generate_flits();
    int due;
    int dest;
    bit [3:0] vns;
    logic [1:0] vn;
    int tries;
    flit_t flit;
    if (!host_gen_on) begin
      gen_was_on = 1'b0;
      return;
    end
    if (!gen_was_on) begin
      gen_was_on = 1'b1;
      gen_start_ns = $realtime;
      generated = 0;
    end
    due = int'(($realtime - gen_start_ns) / host_gen_interval_ns);
    tries = 0;
    while (generated < due && tries < 2) begin
      tries += 1;
      generated += 1;
      dest = next_port;
      for (int i = 0; i < 4; i++) begin
        dest = (next_port + i) % 4;
        if (host_gen_ports[dest])
          break;
      end
      next_port = dest + 1;
      vns = host_gen_vns;
      vn = 2'(random_below(4));
      for (int i = 0; i < 4 && !vns[vn]; i++)
        vn = vn + 2'd1;
      if (host_directed[vn[1]].size() < 6) begin
        flit = host_flit(dest, vn, host_gen_two_dims);
        if (host_wrong_class && random_below(4) == 0)
          flit[VN_HI] = ~flit[VN_HI];
        host_directed[vn[1]].push_back(flit);
      end
    end
    if (generated < due - 8)
      generated = due - 8;
  endfunction

  always @(negedge clk) begin
    flit_t flit;
    bit ready;

    reset_edges = core_in_reset ? reset_edges + 1 : 0;
    if (core_in_reset) begin
      since_release = 0;
      ready_seen = '0;
    end else if (since_release >= 0) begin
      since_release += 1;
      for (int c = 0; c < 2; c++)
        ready_seen[c] |= (in_ready[c] === 1'b1);
      if (since_release == 4) begin
        if (judge && ready_seen != 2'b11)
          error("reset", "host input readies not up within three cycles of the core reset release");
        since_release = -1;
      end
    end
    if (judge) begin
      if (!core_in_reset && $isunknown({in_ready, out_valid}))
        error("x", "host ready or valid unknown");
      if (reset_edges >= 2 && (in_ready !== 2'b00 || out_valid !== 2'b00))
        error("reset", "host port ready or valid high during the core reset");
    end

    generate_flits();

    // injection, one channel per class. the head is taken at the coming rising edge, unless a reset drops ready first
    for (int c = 0; c < 2; c++) begin
      ready = (in_ready[c] === 1'b1);
      handing[c] = 1'b0;
      if (host_directed[c].size() != 0) begin
        flit = host_directed[c][0];
        in_valid[c] <= 1'b1;
        in_data[c] <= flit[255:0];
        in_sideband[c] <= flit[271:256];
        handing[c] = ready && judge;
      end else begin
        in_valid[c] <= 1'b0;
      end
    end

    // ejection. a flit offered and not taken stays on the port until it is taken
    for (int c = 0; c < 2; c++) begin
      if (judge && offered[c] && !core_in_reset &&
          (out_valid[c] !== 1'b1 || {out_sideband[c], out_data[c]} !== offered_flit[c]))
        error("host", $sformatf("host_out channel %0d withdrew or changed a flit that was not taken", c));
      ready = host_out_ready_on[c];
      offered[c] = !core_in_reset && !ready && out_valid[c] === 1'b1;
      offered_flit[c] = {out_sideband[c], out_data[c]};
      out_ready[c] <= ready;
      if (judge && ready && out_valid[c] === 1'b1) begin
        host_out_taken[c] += 1;
        deliver(OUT_HOST_REQ + c, {out_sideband[c], out_data[c]});
      end
    end
  end

  // a transfer needs ready high and the core out of reset at the edge itself
  always @(posedge clk) begin
    flit_t forced;
    for (int c = 0; c < 2; c++)
      if (handing[c]) begin
        handing[c] = 1'b0;
        if (in_ready[c] === 1'b1 && !core_in_reset) begin
          forced = host_directed[c].pop_front();
          forced[VN_HI] = 1'(c);
          host_vn_count[vn_of(forced)] += 1;
          host_in_accepted[c] += 1;
          sent(SRC_HOST, forced);
        end
      end
  end

endmodule
