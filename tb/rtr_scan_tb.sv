`timescale 1ns/1ps

module rtr_scan_tb;

`ifdef SCAN_PORT
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 40;
`endif
  localparam real PERIOD_NS = 5.0;

  int limit = 20000;
  int seed = 1;

  logic scan_clk = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length[CHAINS];
  int known_after[CHAINS];
  logic inverted[CHAINS];
  int errors = 0;

  // functional clocks stopped, resets released, every other input low
`ifdef SCAN_PORT
  rtr_port dut (
    .core_clk(1'b0), .core_rst_n(1'b1), .port_id(2'd0),
    .rx_clk(1'b0), .rx_rst_n(1'b1), .rx_valid(1'b0), .rx_flit('0), .rx_ready(), .rx_credit(), .rx_up(),
    .rx_sender_up(1'b0),
    .tx_clk(1'b0), .tx_rst_n(1'b1), .tx_valid(), .tx_flit(), .tx_ready(1'b0), .tx_credit('0), .tx_up(1'b0),
    .tx_sender_up(),
    .port_enable(1'b0), .ring_center_in('0), .ring_far_out(), .ring_far_in('0), .ring_center_out(),
    .ring_hold_in(1'b0), .ring_hold_out(), .ring_awake(1'b0), .ring_busy(), .stage_grant(), .allow_give(),
    .allow_spend('0), .release_credit('0), .divert_clear('0), .credit_count(), .busy(),
    .scan_clk(scan_clk), .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  rtr_slice dut (
    .core_clk(1'b0), .core_rst_n(1'b1), .cfg_clk(1'b0), .cfg_rst_n(1'b1),
    .xpos_rx_clk(1'b0), .xpos_rx_rst_n(1'b1), .xpos_rx_valid(1'b0), .xpos_rx_flit('0), .xpos_rx_ready(),
    .xpos_rx_credit(), .xpos_rx_up(), .xpos_rx_sender_up(1'b0),
    .xpos_tx_clk(1'b0), .xpos_tx_rst_n(1'b1), .xpos_tx_valid(), .xpos_tx_flit(), .xpos_tx_ready(1'b0),
    .xpos_tx_credit('0), .xpos_tx_up(1'b0), .xpos_tx_sender_up(),
    .xneg_rx_clk(1'b0), .xneg_rx_rst_n(1'b1), .xneg_rx_valid(1'b0), .xneg_rx_flit('0), .xneg_rx_ready(),
    .xneg_rx_credit(), .xneg_rx_up(), .xneg_rx_sender_up(1'b0),
    .xneg_tx_clk(1'b0), .xneg_tx_rst_n(1'b1), .xneg_tx_valid(), .xneg_tx_flit(), .xneg_tx_ready(1'b0),
    .xneg_tx_credit('0), .xneg_tx_up(1'b0), .xneg_tx_sender_up(),
    .ypos_rx_clk(1'b0), .ypos_rx_rst_n(1'b1), .ypos_rx_valid(1'b0), .ypos_rx_flit('0), .ypos_rx_ready(),
    .ypos_rx_credit(), .ypos_rx_up(), .ypos_rx_sender_up(1'b0),
    .ypos_tx_clk(1'b0), .ypos_tx_rst_n(1'b1), .ypos_tx_valid(), .ypos_tx_flit(), .ypos_tx_ready(1'b0),
    .ypos_tx_credit('0), .ypos_tx_up(1'b0), .ypos_tx_sender_up(),
    .yneg_rx_clk(1'b0), .yneg_rx_rst_n(1'b1), .yneg_rx_valid(1'b0), .yneg_rx_flit('0), .yneg_rx_ready(),
    .yneg_rx_credit(), .yneg_rx_up(), .yneg_rx_sender_up(1'b0),
    .yneg_tx_clk(1'b0), .yneg_tx_rst_n(1'b1), .yneg_tx_valid(), .yneg_tx_flit(), .yneg_tx_ready(1'b0),
    .yneg_tx_credit('0), .yneg_tx_up(1'b0), .yneg_tx_sender_up(),
    .host_in_req_valid(1'b0), .host_in_req_ready(), .host_in_req_data('0), .host_in_req_sideband('0),
    .host_in_rsp_valid(1'b0), .host_in_rsp_ready(), .host_in_rsp_data('0), .host_in_rsp_sideband('0),
    .host_out_req_valid(), .host_out_req_ready(1'b0), .host_out_req_data(), .host_out_req_sideband(),
    .host_out_rsp_valid(), .host_out_rsp_ready(1'b0), .host_out_rsp_data(), .host_out_rsp_sideband(),
    .axi_awvalid(1'b0), .axi_awready(), .axi_awaddr('0), .axi_awprot('0), .axi_wvalid(1'b0), .axi_wready(),
    .axi_wdata('0), .axi_wstrb('0), .axi_bvalid(), .axi_bready(1'b0), .axi_bresp(), .axi_arvalid(1'b0),
    .axi_arready(), .axi_araddr('0), .axi_arprot('0), .axi_rvalid(), .axi_rready(1'b0), .axi_rdata(),
    .axi_rresp(),
    .scan_clk(scan_clk), .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );
`endif

  // scan_in changes with the falling edge, scan_out is read just before the next one
  task automatic shift(logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    scan_clk = 1'b0;
    scan_in = bits;
    #(PERIOD_NS / 2.0);
    scan_clk = 1'b1;
    #(PERIOD_NS / 2.0 - 0.1);
    seen = scan_out;
    #0.1;
  endtask

  function automatic void error(string text);
    $display("ERROR %s", text);
    errors += 1;
  endfunction

  initial begin
    int shifts;
    int longest;
    int total;
    bit done;
    bit found[CHAINS];
    bit back[CHAINS];
    logic [CHAINS-1:0] bits;
    logic [CHAINS-1:0] seen;
    logic expected;
    logic pattern[CHAINS][$];

    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #(PERIOD_NS);

    // flush with zeros, a chain of n stages reads known after n shifts
    foreach (known_after[c])
      known_after[c] = 0;
    shifts = 0;
    do begin
      shift('0, seen);
      shifts += 1;
      done = 1'b1;
      foreach (known_after[c]) begin
        if (known_after[c] == 0 && !$isunknown(seen[c]))
          known_after[c] = shifts;
        else if (known_after[c] != 0 && $isunknown(seen[c])) begin
          error($sformatf("chain %0d unknown again after %0d shifts of zeros", c, shifts));
          known_after[c] = 0;
        end
        if (known_after[c] == 0)
          done = 1'b0;
      end
    end while (!done && shifts < limit && errors < 20);
    foreach (known_after[c])
      if (known_after[c] == 0)
        error($sformatf("chain %0d still unknown after %0d shifts of zeros", c, shifts));
    if (errors != 0)
      finish();
    foreach (inverted[c])
      inverted[c] = seen[c];

    // a single one, counted to the output, which a whole chain passes exactly when zeros first did
    longest = 0;
    foreach (known_after[c])
      if (known_after[c] > longest)
        longest = known_after[c];
    foreach (found[c]) begin
      found[c] = 1'b0;
      back[c] = 1'b0;
    end
    shifts = 0;
    do begin
      shift(shifts == 0 ? '1 : '0, seen);
      shifts += 1;
      done = 1'b1;
      foreach (found[c]) begin
        if ($isunknown(seen[c]))
          error($sformatf("chain %0d unknown %0d shifts after the marker", c, shifts));
        else if (!found[c]) begin
          if (seen[c] !== inverted[c]) begin
            found[c] = 1'b1;
            length[c] = shifts;
          end
        end else if (!back[c]) begin
          if (seen[c] !== inverted[c])
            error($sformatf("chain %0d holds the marker for more than one shift", c));
          back[c] = 1'b1;
        end else if (seen[c] !== inverted[c])
          error($sformatf("chain %0d shows a second marker %0d shifts after the first", c, shifts - length[c]));
        if (!back[c])
          done = 1'b0;
      end
    end while (!done && shifts <= longest && errors < 20);
    foreach (found[c]) begin
      if (!found[c])
        error($sformatf("chain %0d: no marker out within %0d shifts, though zeros reached the output after %0d", c,
                        shifts, known_after[c]));
      else if (length[c] != known_after[c])
        error($sformatf("chain %0d: marker out after %0d shifts, but zeros after %0d", c, length[c],
                        known_after[c]));
    end
    if (errors != 0)
      finish();

    // random bits through every chain, for twice the longest chain
    for (int step = 1; step <= 2 * longest; step++) begin
      bits = CHAINS'({$urandom, $urandom});
      foreach (pattern[c])
        pattern[c].push_back(bits[c]);
      shift(bits, seen);
      foreach (pattern[c])
        if (step >= length[c]) begin
          expected = pattern[c].pop_front() ^ inverted[c];
          if (seen[c] !== expected && errors < 20)
            error($sformatf("chain %0d: pattern bit %0d reads %b, expected %b", c, step - length[c], seen[c],
                            expected));
        end
    end

    total = 0;
    foreach (length[c]) begin
      $display("CHAIN %0d length %0d %s, %0d pattern bits through", c, length[c],
               inverted[c] ? "inverting" : "non-inverting", 2 * longest - length[c] + 1);
      total += length[c];
    end
    $display("SCAN CHAINS %0d STAGES %0d", CHAINS, total);
    finish();
  end

  task automatic finish();
    $display("%s", errors == 0 ? "SCAN PASS" : "SCAN FAIL");
    $finish;
  endtask

endmodule
