`timescale 1ns/1ps

module rtr_reset_tb;

  import rtr_pkg::*;

  localparam real LINK_NS = 1.0;
  localparam real SAMPLE_NS = 0.025;
  localparam real RX_PHASE[4] = '{0.113, 0.347, 0.571, 0.809};
  localparam real TX_PHASE[4] = '{0.061, 0.293, 0.659, 0.887};
  localparam int REPORT_LIMIT = 40;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [3:0] rx_clk = '0;
  logic [3:0] tx_clk = '0;
  logic [3:0] rx_rst_n = '0;
  logic [3:0] tx_rst_n = '0;

  real period_ns = 0.888889;
  bit checking = 1'b0;
  int samples = 0;
  int errors = 0;
  int reported[string];

  // clocks at their design rates, cfg_clk at half of core_clk with rising edges together
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_clock
    initial begin
      #(RX_PHASE[p]);
      forever #(LINK_NS / 2.0) rx_clk[p] = ~rx_clk[p];
    end

    initial begin
      #(TX_PHASE[p]);
      forever #(LINK_NS / 2.0) tx_clk[p] = ~tx_clk[p];
    end
  end

  function automatic void report(string name, string text);
    errors += 1;
    if (!reported.exists(name))
      reported[name] = 0;
    reported[name] += 1;
    if (reported[name] == 1 && reported.num() <= REPORT_LIMIT)
      $display("%0.3f ns ERROR %s %s", $realtime, name, text);
  endfunction

  function automatic string unknown_bits(logic [SLOT_W-1:0] value);
    string bits;
    int first;
    bits = "";
    first = -1;
    for (int index = 0; index <= SLOT_W; index++) begin
      if (index < SLOT_W && $isunknown(value[index])) begin
        if (first < 0)
          first = index;
      end else if (first >= 0) begin
        bits = {bits, bits == "" ? "" : ",", first == index - 1 ? $sformatf("%0d", first) :
                $sformatf("%0d-%0d", first, index - 1)};
        first = -1;
      end
    end
    return bits;
  endfunction

  // control outputs are never unknown, data outputs only while their valid is low
  function automatic void control(string name, logic [SLOT_W-1:0] value);
    if ($isunknown(value))
      report(name, $sformatf("unknown in bits %s", unknown_bits(value)));
  endfunction

  function automatic void data(string name, logic valid, logic [SLOT_W-1:0] value);
    if (valid === 1'b1 && $isunknown(value))
      report(name, $sformatf("unknown in bits %s while its valid is high", unknown_bits(value)));
  endfunction

`ifdef RESET_PORT

  logic rx_ready;
  logic [3:0] rx_credit;
  logic rx_up;
  logic tx_valid;
  flit_t tx_flit;
  logic tx_sender_up;
  slot_t ring_far_out;
  slot_t ring_center_out;
  logic ring_hold_out;
  logic ring_busy;
  logic stage_grant;
  logic [3:0] allow_give;
  logic [19:0] credit_count;
  logic busy;
  logic [7:0] scan_out;

  // quiet inputs: links up on both sides, no flits, no credits, an empty ring, scan off
  rtr_port dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .port_id(PORT_XPOS),
    .rx_clk(rx_clk[0]), .rx_rst_n(rx_rst_n[0]), .rx_valid(1'b0), .rx_flit('0), .rx_ready(rx_ready),
    .rx_credit(rx_credit), .rx_up(rx_up), .rx_sender_up(1'b1),
    .tx_clk(tx_clk[0]), .tx_rst_n(tx_rst_n[0]), .tx_valid(tx_valid), .tx_flit(tx_flit), .tx_ready(1'b1),
    .tx_credit('0), .tx_up(1'b1), .tx_sender_up(tx_sender_up),
    .port_enable(1'b1), .ring_center_in('0), .ring_far_out(ring_far_out), .ring_far_in('0),
    .ring_center_out(ring_center_out), .ring_hold_in(1'b0), .ring_hold_out(ring_hold_out), .ring_awake(1'b0),
    .ring_busy(ring_busy), .stage_grant(stage_grant), .allow_give(allow_give), .allow_spend('0),
    .release_credit('0), .divert_clear('0), .credit_count(credit_count), .busy(busy),
    .scan_clk(1'b0), .scan_en(1'b0), .scan_mode(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  localparam int LINKS = 1;

  task automatic sample();
    control("rx_ready", rx_ready);
    control("rx_credit", rx_credit);
    control("rx_up", rx_up);
    control("tx_valid", tx_valid);
    control("tx_sender_up", tx_sender_up);
    control("ring_far_out.valid", ring_far_out.valid);
    control("ring_center_out.valid", ring_center_out.valid);
    control("ring_hold_out", ring_hold_out);
    control("ring_busy", ring_busy);
    control("stage_grant", stage_grant);
    control("allow_give", allow_give);
    control("credit_count", credit_count);
    control("busy", busy);
    control("scan_out", scan_out);
    data("tx_flit", tx_valid, tx_flit);
    data("ring_far_out", ring_far_out.valid, ring_far_out);
    data("ring_center_out", ring_center_out.valid, ring_center_out);
  endtask

  function automatic logic [1:0] links_up();
    return {tx_sender_up, rx_up};
  endfunction

`else

  logic [3:0] rx_ready;
  logic [3:0] rx_credit[4];
  logic [3:0] rx_up;
  logic [3:0] tx_valid;
  flit_t tx_flit[4];
  logic [3:0] tx_sender_up;
  logic [1:0] host_in_ready;
  logic [1:0] host_out_valid;
  logic [1:0][255:0] host_out_data;
  logic [1:0][15:0] host_out_sideband;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_arready;
  logic axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic [39:0] scan_out;

  // quiet inputs: links up on both sides, no flits, no credits, no host flits, no register access, scan off
  rtr_slice dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .xpos_rx_clk(rx_clk[0]), .xpos_rx_rst_n(rx_rst_n[0]), .xpos_rx_valid(1'b0), .xpos_rx_flit('0),
    .xpos_rx_ready(rx_ready[0]), .xpos_rx_credit(rx_credit[0]), .xpos_rx_up(rx_up[0]), .xpos_rx_sender_up(1'b1),
    .xpos_tx_clk(tx_clk[0]), .xpos_tx_rst_n(tx_rst_n[0]), .xpos_tx_valid(tx_valid[0]), .xpos_tx_flit(tx_flit[0]),
    .xpos_tx_ready(1'b1), .xpos_tx_credit('0), .xpos_tx_up(1'b1), .xpos_tx_sender_up(tx_sender_up[0]),
    .xneg_rx_clk(rx_clk[1]), .xneg_rx_rst_n(rx_rst_n[1]), .xneg_rx_valid(1'b0), .xneg_rx_flit('0),
    .xneg_rx_ready(rx_ready[1]), .xneg_rx_credit(rx_credit[1]), .xneg_rx_up(rx_up[1]), .xneg_rx_sender_up(1'b1),
    .xneg_tx_clk(tx_clk[1]), .xneg_tx_rst_n(tx_rst_n[1]), .xneg_tx_valid(tx_valid[1]), .xneg_tx_flit(tx_flit[1]),
    .xneg_tx_ready(1'b1), .xneg_tx_credit('0), .xneg_tx_up(1'b1), .xneg_tx_sender_up(tx_sender_up[1]),
    .ypos_rx_clk(rx_clk[2]), .ypos_rx_rst_n(rx_rst_n[2]), .ypos_rx_valid(1'b0), .ypos_rx_flit('0),
    .ypos_rx_ready(rx_ready[2]), .ypos_rx_credit(rx_credit[2]), .ypos_rx_up(rx_up[2]), .ypos_rx_sender_up(1'b1),
    .ypos_tx_clk(tx_clk[2]), .ypos_tx_rst_n(tx_rst_n[2]), .ypos_tx_valid(tx_valid[2]), .ypos_tx_flit(tx_flit[2]),
    .ypos_tx_ready(1'b1), .ypos_tx_credit('0), .ypos_tx_up(1'b1), .ypos_tx_sender_up(tx_sender_up[2]),
    .yneg_rx_clk(rx_clk[3]), .yneg_rx_rst_n(rx_rst_n[3]), .yneg_rx_valid(1'b0), .yneg_rx_flit('0),
    .yneg_rx_ready(rx_ready[3]), .yneg_rx_credit(rx_credit[3]), .yneg_rx_up(rx_up[3]), .yneg_rx_sender_up(1'b1),
    .yneg_tx_clk(tx_clk[3]), .yneg_tx_rst_n(tx_rst_n[3]), .yneg_tx_valid(tx_valid[3]), .yneg_tx_flit(tx_flit[3]),
    .yneg_tx_ready(1'b1), .yneg_tx_credit('0), .yneg_tx_up(1'b1), .yneg_tx_sender_up(tx_sender_up[3]),
    .host_in_req_valid(1'b0), .host_in_req_ready(host_in_ready[0]), .host_in_req_data('0),
    .host_in_req_sideband('0),
    .host_in_rsp_valid(1'b0), .host_in_rsp_ready(host_in_ready[1]), .host_in_rsp_data('0),
    .host_in_rsp_sideband('0),
    .host_out_req_valid(host_out_valid[0]), .host_out_req_ready(1'b1), .host_out_req_data(host_out_data[0]),
    .host_out_req_sideband(host_out_sideband[0]),
    .host_out_rsp_valid(host_out_valid[1]), .host_out_rsp_ready(1'b1), .host_out_rsp_data(host_out_data[1]),
    .host_out_rsp_sideband(host_out_sideband[1]),
    .axi_awvalid(1'b0), .axi_awready(axi_awready), .axi_awaddr('0), .axi_awprot('0), .axi_wvalid(1'b0),
    .axi_wready(axi_wready), .axi_wdata('0), .axi_wstrb('0), .axi_bvalid(axi_bvalid), .axi_bready(1'b1),
    .axi_bresp(axi_bresp), .axi_arvalid(1'b0), .axi_arready(axi_arready), .axi_araddr('0), .axi_arprot('0),
    .axi_rvalid(axi_rvalid), .axi_rready(1'b1), .axi_rdata(axi_rdata), .axi_rresp(axi_rresp),
    .scan_clk(1'b0), .scan_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  localparam int LINKS = 4;
  localparam string NAMES[4] = '{"xpos", "xneg", "ypos", "yneg"};
  localparam string CHANNELS[2] = '{"req", "rsp"};

  task automatic sample();
    for (int p = 0; p < 4; p++) begin
      control({NAMES[p], "_rx_ready"}, rx_ready[p]);
      control({NAMES[p], "_rx_credit"}, rx_credit[p]);
      control({NAMES[p], "_rx_up"}, rx_up[p]);
      control({NAMES[p], "_tx_valid"}, tx_valid[p]);
      control({NAMES[p], "_tx_sender_up"}, tx_sender_up[p]);
      data({NAMES[p], "_tx_flit"}, tx_valid[p], tx_flit[p]);
    end
    for (int c = 0; c < 2; c++) begin
      control({"host_in_", CHANNELS[c], "_ready"}, host_in_ready[c]);
      control({"host_out_", CHANNELS[c], "_valid"}, host_out_valid[c]);
      data({"host_out_", CHANNELS[c], "_data"}, host_out_valid[c], host_out_data[c]);
      data({"host_out_", CHANNELS[c], "_sideband"}, host_out_valid[c], host_out_sideband[c]);
    end
    control("axi_awready", axi_awready);
    control("axi_wready", axi_wready);
    control("axi_bvalid", axi_bvalid);
    control("axi_bresp", axi_bresp);
    control("axi_arready", axi_arready);
    control("axi_rvalid", axi_rvalid);
    control("axi_rresp", axi_rresp);
    control("scan_out", scan_out);
    data("axi_rdata", axi_rvalid, axi_rdata);
  endtask

  function automatic logic [7:0] links_up();
    return {tx_sender_up, rx_up};
  endfunction

`endif

  // every 25 ps, from the release of the last reset to the end
  initial begin
    #0.007;
    forever begin
      #(SAMPLE_NS);
      if (checking) begin
        sample();
        samples += 1;
      end
    end
  end

  // each reset asserted at an arbitrary point and released just after a rising edge of its own clock
  task automatic pulse_core(int cycles);
    #0.31;
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
  endtask

  task automatic pulse_cfg(int cycles);
    #0.53;
    cfg_rst_n = 1'b0;
    repeat (cycles) @(posedge cfg_clk);
    #0.1 cfg_rst_n = 1'b1;
  endtask

  task automatic pulse_rx(int port, int cycles);
    #0.29;
    rx_rst_n[port] = 1'b0;
    repeat (cycles) @(posedge rx_clk[port]);
    #0.1 rx_rst_n[port] = 1'b1;
  endtask

  task automatic pulse_tx(int port, int cycles);
    #0.71;
    tx_rst_n[port] = 1'b0;
    repeat (cycles) @(posedge tx_clk[port]);
    #0.1 tx_rst_n[port] = 1'b1;
  endtask

  initial begin
    real released_ns;

    // power-on: every reset low, then released one domain after another
    #20.0;
    @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    @(posedge cfg_clk);
    #0.1 cfg_rst_n = 1'b1;
    for (int p = 0; p < LINKS; p++) begin
      @(posedge rx_clk[p]);
      #0.1 rx_rst_n[p] = 1'b1;
      @(posedge tx_clk[p]);
      #0.1 tx_rst_n[p] = 1'b1;
    end
    released_ns = $realtime;
    checking = 1'b1;
    $display("%0.3f ns every reset released, outputs checked from here", released_ns);
    #400.0;

    // each reset again on its own, the other domains running
    pulse_core(24);
    #300.0;
    pulse_cfg(6);
    #100.0;
    for (int p = 0; p < LINKS; p++) begin
      pulse_rx(p, 10);
      #150.0;
      pulse_tx(p, 10);
      #150.0;
    end

    // all at once, released in the reverse order
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rx_rst_n = '0;
    tx_rst_n = '0;
    #30.0;
    for (int p = LINKS - 1; p >= 0; p--) begin
      @(posedge tx_clk[p]);
      #0.1 tx_rst_n[p] = 1'b1;
      @(posedge rx_clk[p]);
      #0.1 rx_rst_n[p] = 1'b1;
    end
    @(posedge cfg_clk);
    #0.1 cfg_rst_n = 1'b1;
    @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    #300.0;

    // with every peer up, each link must be up again, or the resets never let go
    if (links_up() !== '1) begin
      $display("%0.3f ns ERROR links not up at the end: tx_sender_up and rx_up %b", $realtime, links_up());
      errors += 1;
    end
    $display("%0d samples of every output in %0.1f ns, %0d errors on %0d outputs", samples,
             $realtime - released_ns, errors, reported.num());
    $display("%s", errors == 0 ? "RESET PASS" : "RESET FAIL");
    $finish;
  end

endmodule
