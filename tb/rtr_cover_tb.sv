`timescale 1ns/1ps

module rtr_cover_tb;

  import rtr_pkg::*;
  import rtr_tb_pkg::*;
  import rtr_ref_model::*;
  import rtr_scoreboard::*;

  // register map
  localparam logic [11:0] REG_TIMEOUT = 12'h008;
  localparam logic [11:0] REG_ECC_CORRECTED = 12'h010;
  localparam logic [11:0] REG_ECC_UNCORRECTABLE = 12'h014;
  localparam logic [11:0] REG_ECC_LOG = 12'h018;
  localparam logic [11:0] REG_PARITY_ERRORS = 12'h01c;
  localparam logic [11:0] REG_MOVES = 12'h020;
  localparam logic [11:0] REG_CREDITS = 12'h030;
  localparam logic [31:0] CREDITS_FULL = 32'h1818_1818;
  localparam logic [1:0] RESP_OKAY = 2'b00;

  // link clock phases, apart from those of the main testbench
  localparam real RX_PHASE[4] = '{0.211, 0.433, 0.677, 0.919};
  localparam real TX_PHASE[4] = '{0.137, 0.389, 0.541, 0.763};

  real period_ns = 0.888889;
  real run_limit_ns = 6000.0;
  string test_name = "links";
  int seed = 1;
  int moves_base = 0;

  // clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic [3:0] rx_clk = '0;
  logic [3:0] tx_clk = '0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [3:0] rx_rst_n = '0;
  logic [3:0] tx_rst_n = '0;

  // links
  logic [3:0] rx_valid;
  flit_t rx_flit[4];
  logic [3:0] rx_ready;
  logic [3:0] rx_credit[4];
  logic [3:0] rx_up;
  logic [3:0] rx_sender_up;
  logic [3:0] tx_valid;
  flit_t tx_flit[4];
  logic [3:0] tx_ready;
  logic [3:0] tx_credit[4];
  logic [3:0] tx_up;
  logic [3:0] tx_sender_up;

  // host
  logic [1:0] host_in_valid;
  logic [1:0] host_in_ready;
  logic [1:0][255:0] host_in_data;
  logic [1:0][15:0] host_in_sideband;
  logic [1:0] host_out_valid;
  logic [1:0] host_out_ready;
  logic [1:0][255:0] host_out_data;
  logic [1:0][15:0] host_out_sideband;

  // register port
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic [2:0] axi_arprot;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  // scan is held off
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  rtr_slice dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .xpos_rx_clk(rx_clk[0]),
    .xpos_rx_rst_n(rx_rst_n[0]),
    .xpos_rx_valid(rx_valid[0]),
    .xpos_rx_flit(rx_flit[0]),
    .xpos_rx_ready(rx_ready[0]),
    .xpos_rx_credit(rx_credit[0]),
    .xpos_rx_up(rx_up[0]),
    .xpos_rx_sender_up(rx_sender_up[0]),
    .xpos_tx_clk(tx_clk[0]),
    .xpos_tx_rst_n(tx_rst_n[0]),
    .xpos_tx_valid(tx_valid[0]),
    .xpos_tx_flit(tx_flit[0]),
    .xpos_tx_ready(tx_ready[0]),
    .xpos_tx_credit(tx_credit[0]),
    .xpos_tx_up(tx_up[0]),
    .xpos_tx_sender_up(tx_sender_up[0]),
    .xneg_rx_clk(rx_clk[1]),
    .xneg_rx_rst_n(rx_rst_n[1]),
    .xneg_rx_valid(rx_valid[1]),
    .xneg_rx_flit(rx_flit[1]),
    .xneg_rx_ready(rx_ready[1]),
    .xneg_rx_credit(rx_credit[1]),
    .xneg_rx_up(rx_up[1]),
    .xneg_rx_sender_up(rx_sender_up[1]),
    .xneg_tx_clk(tx_clk[1]),
    .xneg_tx_rst_n(tx_rst_n[1]),
    .xneg_tx_valid(tx_valid[1]),
    .xneg_tx_flit(tx_flit[1]),
    .xneg_tx_ready(tx_ready[1]),
    .xneg_tx_credit(tx_credit[1]),
    .xneg_tx_up(tx_up[1]),
    .xneg_tx_sender_up(tx_sender_up[1]),
    .ypos_rx_clk(rx_clk[2]),
    .ypos_rx_rst_n(rx_rst_n[2]),
    .ypos_rx_valid(rx_valid[2]),
    .ypos_rx_flit(rx_flit[2]),
    .ypos_rx_ready(rx_ready[2]),
    .ypos_rx_credit(rx_credit[2]),
    .ypos_rx_up(rx_up[2]),
    .ypos_rx_sender_up(rx_sender_up[2]),
    .ypos_tx_clk(tx_clk[2]),
    .ypos_tx_rst_n(tx_rst_n[2]),
    .ypos_tx_valid(tx_valid[2]),
    .ypos_tx_flit(tx_flit[2]),
    .ypos_tx_ready(tx_ready[2]),
    .ypos_tx_credit(tx_credit[2]),
    .ypos_tx_up(tx_up[2]),
    .ypos_tx_sender_up(tx_sender_up[2]),
    .yneg_rx_clk(rx_clk[3]),
    .yneg_rx_rst_n(rx_rst_n[3]),
    .yneg_rx_valid(rx_valid[3]),
    .yneg_rx_flit(rx_flit[3]),
    .yneg_rx_ready(rx_ready[3]),
    .yneg_rx_credit(rx_credit[3]),
    .yneg_rx_up(rx_up[3]),
    .yneg_rx_sender_up(rx_sender_up[3]),
    .yneg_tx_clk(tx_clk[3]),
    .yneg_tx_rst_n(tx_rst_n[3]),
    .yneg_tx_valid(tx_valid[3]),
    .yneg_tx_flit(tx_flit[3]),
    .yneg_tx_ready(tx_ready[3]),
    .yneg_tx_credit(tx_credit[3]),
    .yneg_tx_up(tx_up[3]),
    .yneg_tx_sender_up(tx_sender_up[3]),
    .host_in_req_valid(host_in_valid[0]),
    .host_in_req_ready(host_in_ready[0]),
    .host_in_req_data(host_in_data[0]),
    .host_in_req_sideband(host_in_sideband[0]),
    .host_in_rsp_valid(host_in_valid[1]),
    .host_in_rsp_ready(host_in_ready[1]),
    .host_in_rsp_data(host_in_data[1]),
    .host_in_rsp_sideband(host_in_sideband[1]),
    .host_out_req_valid(host_out_valid[0]),
    .host_out_req_ready(host_out_ready[0]),
    .host_out_req_data(host_out_data[0]),
    .host_out_req_sideband(host_out_sideband[0]),
    .host_out_rsp_valid(host_out_valid[1]),
    .host_out_rsp_ready(host_out_ready[1]),
    .host_out_rsp_data(host_out_data[1]),
    .host_out_rsp_sideband(host_out_sideband[1]),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  for (genvar p = 0; p < 4; p++) begin : g_link
    rtr_link_source #(.PORT(p)) u_source (
      .clk(rx_clk[p]),
      .rx_valid(rx_valid[p]),
      .rx_flit(rx_flit[p]),
      .rx_ready(rx_ready[p]),
      .rx_credit(rx_credit[p]),
      .rx_up(rx_up[p]),
      .rx_sender_up(rx_sender_up[p])
    );

    rtr_link_sink #(.PORT(p)) u_sink (
      .clk(tx_clk[p]),
      .tx_valid(tx_valid[p]),
      .tx_flit(tx_flit[p]),
      .tx_ready(tx_ready[p]),
      .tx_credit(tx_credit[p]),
      .tx_up(tx_up[p]),
      .tx_sender_up(tx_sender_up[p])
    );

    // rx_up may rise at most two cycles after rx_sender_up falls, the latency of its synchronizer
    int sender_low = 0;
    logic up_before = 1'b0;

    always @(negedge rx_clk[p]) begin
      sender_low = (rx_sender_up[p] === 1'b0) ? sender_low + 1 : 0;
      if (judge && rx_up[p] === 1'b1 && up_before !== 1'b1 && sender_low >= 3)
        error("reset", $sformatf("%s rx_up rose with rx_sender_up low for %0d cycles", port_name(p), sender_low));
      up_before = rx_up[p];
    end

    initial begin
      #(RX_PHASE[p]);
      forever #0.5 rx_clk[p] = ~rx_clk[p];
    end

    initial begin
      #(TX_PHASE[p]);
      forever #0.5 tx_clk[p] = ~tx_clk[p];
    end
  end

  rtr_host_agent u_host (
    .clk(core_clk),
    .in_valid(host_in_valid),
    .in_ready(host_in_ready),
    .in_data(host_in_data),
    .in_sideband(host_in_sideband),
    .out_valid(host_out_valid),
    .out_ready(host_out_ready),
    .out_data(host_out_data),
    .out_sideband(host_out_sideband)
  );

  rtr_axi_master u_axi (
    .clk(cfg_clk),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .awaddr(axi_awaddr),
    .awprot(axi_awprot),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .bvalid(axi_bvalid),
    .bready(axi_bready),
    .bresp(axi_bresp),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .araddr(axi_araddr),
    .arprot(axi_arprot),
    .rvalid(axi_rvalid),
    .rready(axi_rready),
    .rdata(axi_rdata),
    .rresp(axi_rresp)
  );

  // core_clk from the plusarg, cfg_clk at half its rate with rising edges together
  initial begin
    real half;
    real next;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888889;
    half = period_ns / 2.0;
    next = half;
    forever begin
      #(next - $realtime);
      core_clk = ~core_clk;
      if (core_clk)
        cfg_clk = ~cfg_clk;
      next += half;
    end
  end

  // watchdog
  initial begin
    #1;
    while ($realtime < run_limit_ns)
      #100;
    $display("%0.3f ns ERROR [watchdog] run limit of %0.0f ns reached", $realtime, run_limit_ns);
    $display("BENCH FAIL");
    $finish;
  end

  // waiting
  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic rx_edge(int port);
    case (port)
      0: @(posedge rx_clk[0]);
      1: @(posedge rx_clk[1]);
      2: @(posedge rx_clk[2]);
      default: @(posedge rx_clk[3]);
    endcase
  endtask

  function automatic int queued();
    int total;
    total = host_directed[0].size() + host_directed[1].size();
    foreach (link_directed[p])
      total += link_directed[p].size();
    return total;
  endfunction

  // registers
  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes);
    access_t access;
    int ticket;
    access.write = 1'b1;
    access.read = 1'b0;
    access.write_address = address;
    access.write_data = data;
    access.strobes = strobes;
    access.read_address = '0;
    ticket = u_axi.post(access);
    while (u_axi.served <= ticket)
      @(negedge cfg_clk);
    if (u_axi.results[ticket].write_response !== RESP_OKAY)
      error("regs", $sformatf("write of %03h answered %0d", address, u_axi.results[ticket].write_response));
    if (address == REG_MOVES && strobes != '0)
      moves_base = moves_seen;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] value);
    access_t access;
    int ticket;
    access.write = 1'b0;
    access.read = 1'b1;
    access.write_address = '0;
    access.write_data = '0;
    access.strobes = '0;
    access.read_address = address;
    ticket = u_axi.post(access);
    while (u_axi.served <= ticket)
      @(negedge cfg_clk);
    value = u_axi.results[ticket].data;
    if (u_axi.results[ticket].read_response !== RESP_OKAY)
      error("regs", $sformatf("read of %03h answered %0d", address, u_axi.results[ticket].read_response));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    axi_read(address, value);
    if (value !== expected)
      error("regs", $sformatf("%s: %03h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // every domain released after one of its own rising edges
  task automatic power_on();
    core_in_reset = 1'b1;
    cfg_in_reset = 1'b1;
    foreach (rx_in_reset[p]) begin
      rx_in_reset[p] = 1'b1;
      tx_in_reset[p] = 1'b1;
    end
    repeat (8) @(posedge core_clk);
    judge = 1'b1;
    repeat (12) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    @(posedge cfg_clk);
    #0.1;
    cfg_rst_n = 1'b1;
    cfg_in_reset = 1'b0;
    for (int p = 0; p < 4; p++) begin
      rx_edge(p);
      #0.1;
      rx_rst_n[p] = 1'b1;
      rx_in_reset[p] = 1'b0;
      @(posedge tx_clk[p]);
      #0.1;
      tx_rst_n[p] = 1'b1;
      tx_in_reset[p] = 1'b0;
    end
  endtask

  // a link is back once both ends are up and the upstream holds every credit
  function automatic bit link_home(int port);
    if (!rx_link_up[port] || !down_up[port])
      return 1'b0;
    for (int v = 0; v < 4; v++)
      if (up_credits[port][v] != LINK_CREDITS)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_link_home(int port, int limit, string what);
    int waited;
    waited = 0;
    while (!link_home(port) && waited < limit) begin
      cycles(1);
      waited += 1;
    end
    if (!link_home(port))
      error("credit", $sformatf("%s: %s link not back with %0d credits per vn within %0d cycles", what,
                                port_name(port), LINK_CREDITS, limit));
  endtask

  task automatic wait_delivered(int limit);
    int waited;
    waited = 0;
    while ((pending != 0 || queued() != 0) && waited < limit) begin
      cycles(1);
      waited += 1;
    end
    if (pending != 0 || queued() != 0)
      error("delivery", $sformatf("%0d flits not delivered within %0d cycles", pending + queued(), limit));
  endtask

  task automatic start_traffic(bit [3:0] ports_on, mix_t mix, int gap, real host_interval_ns);
    foreach (gen_on[p]) begin
      gen_mix[p] = mix;
      gen_gap[p] = gap;
      gen_left[p] = -1;
      gen_on[p] = ports_on[p];
    end
    host_gen_interval_ns = host_interval_ns;
    host_gen_on = host_interval_ns > 0.0;
  endtask

  task automatic stop_traffic();
    foreach (gen_on[p])
      gen_on[p] = 1'b0;
    host_gen_on = 1'b0;
  endtask

  // a few flits of every route from one input, to show that the link carries traffic again
  task automatic probe(int port);
    flit_t flits[4];
    int waited;
    int left;
    flits[0] = straight_flit(port, 2'd0);
    flits[1] = turn_flit(port, (port < 2) ? 2 : 0, 2'd2);
    flits[2] = eject_flit(2'd1);
    flits[3] = straight_flit(port, 2'd3);
    foreach (flits[i])
      link_directed[port].push_back(flits[i]);
    waited = 0;
    do begin
      cycles(1);
      waited += 1;
      left = 0;
      // a record is read only once it exists, since a read of a missing key may create it
      foreach (flits[i]) begin
        if (!records.exists(flits[i][31:0]))
          left += 1;
        else if (!records[flits[i][31:0]].delivered)
          left += 1;
      end
    end while (left != 0 && waited < 600);
    if (left != 0)
      error("delivery", $sformatf("%0d of 4 flits from %s not delivered within 600 cycles", left, port_name(port)));
  endtask

  // credits home on both sides of every link, and the error and move counters against the run
  task automatic check_end();
    logic [31:0] value;
    int seen;
    int lost;

    for (int p = 0; p < 4; p++) begin
      wait_link_home(p, 400, "end of run");
      reg_expect(REG_CREDITS + 12'(4 * p), CREDITS_FULL, $sformatf("%s downstream credits at the end", port_name(p)));
      for (int v = 0; v < 4; v++)
        if (down_held[p][v] != 0 || down_to_issue[p][v] != 0)
          error("credit", $sformatf("%s downstream vn %0d: %0d entries held, %0d credits not returned", port_name(p), v,
                                    down_held[p][v], down_to_issue[p][v]));
    end
    reg_expect(REG_ECC_CORRECTED, 32'd0, "ECC_CORRECTED at the end of the run");
    reg_expect(REG_ECC_UNCORRECTABLE, 32'd0, "ECC_UNCORRECTABLE at the end of the run");
    reg_expect(REG_ECC_LOG, 32'd0, "ECC_LOG at the end of the run");
    reg_expect(REG_PARITY_ERRORS, 32'd0, "PARITY_ERRORS at the end of the run");

    seen = moves_seen - moves_base;
    lost = 0;
    foreach (outstanding[id])
      if (records[id].may_lose)
        lost += 1;
    axi_read(REG_MOVES, value);
    if (!$isunknown(value) && int'(value) >= seen && int'(value) <= seen + lost)
      note($sformatf("MOVES %0d, %0d flits seen leaving on the escape VN", value, seen));
    else
      error("regs", $sformatf("MOVES %0d at the end of the run, but %0d flits left on the escape VN after a move (%0d lost)",
                              value, seen, lost));
  endtask

  task automatic finish_run();
    string verdict;
    settle();
    $display("flits: %0d sent, %0d delivered, %0d lost where a reset allows it (%0d excused)", total_sent(),
             total_delivered(), lost_count, excused_count);
    $display("delivered per output: xpos %0d, xneg %0d, ypos %0d, yneg %0d, host requests %0d, host responses %0d",
             delivered_count[0], delivered_count[1], delivered_count[2], delivered_count[3], delivered_count[4],
             delivered_count[5]);
    $display("flits moved to the escape VN: %0d, %0d of them ejected to the host", moves_seen, host_moves);
    foreach (check_names[i]) begin
      verdict = (check_errors[check_names[i]] == 0) ? "pass" :
                $sformatf("FAIL (%0d errors)", check_errors[check_names[i]]);
      $display("CHECK %-9s %s", check_names[i], verdict);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // upstream transmitter up for a few cycles only, so that it falls while the receiver's request waits for the
  // core's acknowledge. the receiver must withdraw the request and come up cleanly on the next rise.
  task automatic sender_blips(int port);
    int waited;
    sender_on[port] = 1'b0;
    waited = 0;
    while (rx_up[port] !== 1'b0 && waited < 200) begin
      cycles(1);
      waited += 1;
    end
    if (rx_up[port] !== 1'b0)
      error("reset", $sformatf("%s rx_up still high with its upstream transmitter down", port_name(port)));
    repeat (30) rx_edge(port);

    for (int length = 1; length <= 9; length++) begin
      sender_on[port] = 1'b1;
      repeat (length) rx_edge(port);
      sender_on[port] = 1'b0;
      repeat (24) rx_edge(port);
      if (rx_up[port] !== 1'b0)
        error("reset", $sformatf("%s rx_up high 24 cycles after a %0d-cycle sender pulse", port_name(port), length));
    end

    sender_on[port] = 1'b1;
    wait_link_home(port, 600, "after the sender pulses");
    probe(port);
  endtask

  // receive resets far shorter than a clock cycle at several phases of rx_clk, with the link up
  task automatic short_resets(int port);
    real offsets[4] = '{0.05, 0.3, 0.55, 0.8};
    foreach (offsets[i]) begin
      rx_edge(port);
      #(offsets[i]);
      rx_rst_n[port] = 1'b0;
      rx_in_reset[port] = 1'b1;
      #0.1;
      rx_rst_n[port] = 1'b1;
      rx_in_reset[port] = 1'b0;
      poke_rx[port] = 1'b1;
      cycles(4);
      wait_link_home(port, 600, $sformatf("after a short rx reset %0.2f ns past the edge", offsets[i]));
      probe(port);
    end
  endtask

  // link handshakes broken off at every stage, one port at a time with traffic on the others
  task automatic test_links();
    for (int p = 0; p < 4; p++) begin
      note($sformatf("%s: sender pulses and short receive resets", port_name(p)));
      start_traffic(4'b1111 & ~(4'b0001 << p), MIX_ANY, 2, 8.0);
      sender_blips(p);
      short_resets(p);
      stop_traffic();
      wait_delivered(1500);
    end

    // write-clear of the parity counter, with and without strobes
    axi_write(REG_PARITY_ERRORS, 32'hffff_ffff, 4'h0);
    reg_expect(REG_PARITY_ERRORS, 32'd0, "PARITY_ERRORS after a write without strobes");
    axi_write(REG_PARITY_ERRORS, 32'h0000_0000, 4'h8);
    reg_expect(REG_PARITY_ERRORS, 32'd0, "PARITY_ERRORS after a clear");
  endtask

  // adaptive flits only, with a timeout of one cycle, so that nearly every turn-buffer read is a move. the inputs
  // turn first and then eject, so that moved heads leave by every port and to both host channels.
  task automatic test_moves();
    axi_write(REG_TIMEOUT, 32'd1, 4'hf);
    foreach (gen_vns[p])
      gen_vns[p] = 4'b0101;
    host_gen_vns = 4'b0101;
    start_traffic(4'b1111, MIX_TURN, 0, 1.0);
    cycles(700);
    note("every input ejects, so that moved heads leave to the host");
    foreach (gen_mix[p])
      gen_mix[p] = MIX_EJECT;
    cycles(700);
    stop_traffic();
    wait_delivered(4000);
    axi_write(REG_TIMEOUT, 32'd64, 4'hf);
    $display("moves seen: %0d, %0d of them to the host", moves_seen, host_moves);
    if (moves_seen < 400 || host_moves < 100)
      error("divert", "too few adaptive heads moved to escape with a timeout of one cycle");
  endtask

  localparam string TESTS[2] = '{"links", "moves"};
  int running = -1;

  initial begin
    wait (running == 0);
    test_links();
    running = -1;
  end

  initial begin
    wait (running == 1);
    test_moves();
    running = -1;
  end

  initial begin
    string names[$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    clear_order();
    names = '{"delivery", "order", "route", "hops", "data", "credit", "reset", "x", "regs", "axi"};
    foreach (names[i])
      declare_check(names[i]);
    if (test_name == "moves")
      declare_check("divert");
    $display("test %s, seed %0d", test_name, seed);

    power_on();
    for (int p = 0; p < 4; p++)
      wait_link_home(p, 3000, "after power-on");

    foreach (TESTS[i])
      if (TESTS[i] == test_name)
        running = i;
    if (running < 0)
      error("bench", $sformatf("no test named %s", test_name));
    else
      wait (running < 0);
    stop_traffic();
    wait_delivered(4000);
    check_end();
    finish_run();
  end

endmodule
