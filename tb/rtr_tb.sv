`timescale 1ns/1ps

module rtr_tb;

  import rtr_pkg::*;
  import rtr_tb_pkg::*;
  import rtr_ref_model::*;
  import rtr_scoreboard::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PORT_ENABLE = 12'h004;
  localparam logic [11:0] REG_TIMEOUT = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00c;
  localparam logic [11:0] REG_ECC_CORRECTED = 12'h010;
  localparam logic [11:0] REG_ECC_UNCORRECTABLE = 12'h014;
  localparam logic [11:0] REG_ECC_LOG = 12'h018;
  localparam logic [11:0] REG_PARITY_ERRORS = 12'h01c;
  localparam logic [11:0] REG_MOVES = 12'h020;
  localparam logic [11:0] REG_CREDITS = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h5254_5201;
  localparam logic [31:0] CREDITS_FULL = 32'h1818_1818;
  localparam logic [1:0] RESP_OKAY = 2'b00;

  typedef struct packed {
    logic [11:0] address;
    logic [31:0] value;
  } reset_value_t;

  typedef struct packed {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobes;
    logic [31:0] expected;
  } write_check_t;

  localparam reset_value_t RESET_VALUES[12] = '{
    '{REG_ID, ID_VALUE},
    '{REG_PORT_ENABLE, 32'h0000_000f},
    '{REG_TIMEOUT, 32'd64},
    '{REG_ECC_CORRECTED, 32'd0},
    '{REG_ECC_UNCORRECTABLE, 32'd0},
    '{REG_ECC_LOG, 32'd0},
    '{REG_PARITY_ERRORS, 32'd0},
    '{REG_MOVES, 32'd0},
    '{REG_CREDITS, CREDITS_FULL},
    '{REG_CREDITS + 12'h004, CREDITS_FULL},
    '{REG_CREDITS + 12'h008, CREDITS_FULL},
    '{REG_CREDITS + 12'h00c, CREDITS_FULL}
  };

  localparam write_check_t WRITES[7] = '{
    '{REG_TIMEOUT, 32'h0000_02a5, 4'hf, 32'h0000_02a5},
    '{REG_TIMEOUT, 32'hffff_ffff, 4'hf, 32'h0000_03ff},
    '{REG_TIMEOUT, 32'h0000_0000, 4'b0010, 32'h0000_00ff},
    '{REG_TIMEOUT, 32'h0000_0100, 4'b0001, 32'h0000_0000},
    '{REG_ID, 32'h0000_0000, 4'hf, ID_VALUE},
    '{REG_CREDITS, 32'h0000_0000, 4'hf, CREDITS_FULL},
    '{REG_MOVES, 32'hffff_ffff, 4'h0, 32'h0000_0000}
  };
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // phases of the link clocks, all at 1.000 ns
  localparam real RX_PHASE[4] = '{0.113, 0.347, 0.571, 0.809};
  localparam real TX_PHASE[4] = '{0.061, 0.293, 0.659, 0.887};

  localparam int WINDOW_CYCLES = 2250;
  localparam int STAGING_DEPTH = 6;
  localparam real SCAN_PERIOD_NS = 5.0;

  // a variable bound keeps the simulator from unrolling the port loops at every call site
  int ports = 4;

  // what the counters must read, from the faults injected and the moves seen at the outputs
  int expect_corrected = 0;
  int expect_uncorrectable = 0;
  bit expect_log_valid = 0;
  logic [1:0] expect_log_vn = '0;
  int expect_log_entry = 0;
  int moves_base = 0;

  real period_ns = 0.888889;
  real run_limit_ns = 20000.0;
  string test_name = "workload";
  int seed = 1;

  // scan, idle apart from one phase of traffic on scan_clk
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;
  bit scan_clock_on = 1'b0;

  // oscillators at the design's clock pins
  logic core_source = 1'b0;
  logic cfg_source = 1'b0;
  logic [3:0] rx_source = '0;
  logic [3:0] tx_source = '0;
  bit sources_on = 1'b1;

  // the agents run on whatever clock the design's muxes select
  wire core_clk = scan_mode ? scan_clk : core_source;
  wire cfg_clk = scan_mode ? scan_clk : cfg_source;
  wire [3:0] rx_clk = scan_mode ? {4{scan_clk}} : rx_source;
  wire [3:0] tx_clk = scan_mode ? {4{scan_clk}} : tx_source;

  // resets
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


  rtr_slice dut (
    .core_clk(core_source),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_source),
    .cfg_rst_n(cfg_rst_n),
    .xpos_rx_clk(rx_source[0]),
    .xpos_rx_rst_n(rx_rst_n[0]),
    .xpos_rx_valid(rx_valid[0]),
    .xpos_rx_flit(rx_flit[0]),
    .xpos_rx_ready(rx_ready[0]),
    .xpos_rx_credit(rx_credit[0]),
    .xpos_rx_up(rx_up[0]),
    .xpos_rx_sender_up(rx_sender_up[0]),
    .xpos_tx_clk(tx_source[0]),
    .xpos_tx_rst_n(tx_rst_n[0]),
    .xpos_tx_valid(tx_valid[0]),
    .xpos_tx_flit(tx_flit[0]),
    .xpos_tx_ready(tx_ready[0]),
    .xpos_tx_credit(tx_credit[0]),
    .xpos_tx_up(tx_up[0]),
    .xpos_tx_sender_up(tx_sender_up[0]),
    .xneg_rx_clk(rx_source[1]),
    .xneg_rx_rst_n(rx_rst_n[1]),
    .xneg_rx_valid(rx_valid[1]),
    .xneg_rx_flit(rx_flit[1]),
    .xneg_rx_ready(rx_ready[1]),
    .xneg_rx_credit(rx_credit[1]),
    .xneg_rx_up(rx_up[1]),
    .xneg_rx_sender_up(rx_sender_up[1]),
    .xneg_tx_clk(tx_source[1]),
    .xneg_tx_rst_n(tx_rst_n[1]),
    .xneg_tx_valid(tx_valid[1]),
    .xneg_tx_flit(tx_flit[1]),
    .xneg_tx_ready(tx_ready[1]),
    .xneg_tx_credit(tx_credit[1]),
    .xneg_tx_up(tx_up[1]),
    .xneg_tx_sender_up(tx_sender_up[1]),
    .ypos_rx_clk(rx_source[2]),
    .ypos_rx_rst_n(rx_rst_n[2]),
    .ypos_rx_valid(rx_valid[2]),
    .ypos_rx_flit(rx_flit[2]),
    .ypos_rx_ready(rx_ready[2]),
    .ypos_rx_credit(rx_credit[2]),
    .ypos_rx_up(rx_up[2]),
    .ypos_rx_sender_up(rx_sender_up[2]),
    .ypos_tx_clk(tx_source[2]),
    .ypos_tx_rst_n(tx_rst_n[2]),
    .ypos_tx_valid(tx_valid[2]),
    .ypos_tx_flit(tx_flit[2]),
    .ypos_tx_ready(tx_ready[2]),
    .ypos_tx_credit(tx_credit[2]),
    .ypos_tx_up(tx_up[2]),
    .ypos_tx_sender_up(tx_sender_up[2]),
    .yneg_rx_clk(rx_source[3]),
    .yneg_rx_rst_n(rx_rst_n[3]),
    .yneg_rx_valid(rx_valid[3]),
    .yneg_rx_flit(rx_flit[3]),
    .yneg_rx_ready(rx_ready[3]),
    .yneg_rx_credit(rx_credit[3]),
    .yneg_rx_up(rx_up[3]),
    .yneg_rx_sender_up(rx_sender_up[3]),
    .yneg_tx_clk(tx_source[3]),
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

    // a stopped oscillator finishes its high phase and stays low
    initial begin
      #(RX_PHASE[p]);
      forever begin
        #0.5;
        if (sources_on || rx_source[p])
          rx_source[p] = ~rx_source[p];
      end
    end

    initial begin
      #(TX_PHASE[p]);
      forever begin
        #0.5;
        if (sources_on || tx_source[p])
          tx_source[p] = ~tx_source[p];
      end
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

  // core_clk from the plusarg, cfg_clk at half its rate with rising edges together. stopped, both end low.
  initial begin
    real half;
    real next;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888889;
    half = period_ns / 2.0;
    next = half;
    forever begin
      #(next - $realtime);
      if (sources_on || core_source || cfg_source) begin
        core_source = ~core_source;
        if (core_source)
          cfg_source = ~cfg_source;
      end
      next += half;
    end
  end

  // scan_clk, stopped low between phases
  initial
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      if (scan_clock_on || scan_clk)
        scan_clk = ~scan_clk;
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

  task automatic tx_edge(int port);
    case (port)
      0: @(posedge tx_clk[0]);
      1: @(posedge tx_clk[1]);
      2: @(posedge tx_clk[2]);
      default: @(posedge tx_clk[3]);
    endcase
  endtask

  function automatic int queued();
    int total;
    total = host_directed[0].size() + host_directed[1].size();
    foreach (link_directed[p])
      total += link_directed[p].size();
    return total;
  endfunction

  // registers, through the master's queue
  task automatic axi(bit write, logic [11:0] write_address, logic [31:0] write_data, logic [3:0] strobes, bit read,
                     logic [11:0] read_address, output logic [31:0] value, output logic [1:0] read_response,
                     output logic [1:0] write_response);
    access_t access;
    int ticket;
    access.write = write;
    access.read = read;
    access.write_address = write_address;
    access.write_data = write_data;
    access.strobes = strobes;
    access.read_address = read_address;
    ticket = u_axi.post(access);
    while (u_axi.served <= ticket)
      @(negedge cfg_clk);
    value = u_axi.results[ticket].data;
    read_response = u_axi.results[ticket].read_response;
    write_response = u_axi.results[ticket].write_response;
    if (write)
      case (write_address[11:2])
        REG_ECC_CORRECTED[11:2]: expect_corrected = 0;
        REG_ECC_UNCORRECTABLE[11:2]: expect_uncorrectable = 0;
        REG_ECC_LOG[11:2]: expect_log_valid = 1'b0;
        REG_MOVES[11:2]: moves_base = moves_seen;
        default: ;
      endcase
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    logic [1:0] response;
    logic [1:0] unused;
    axi(1'b0, '0, '0, '0, 1'b1, address, value, response, unused);
    if (response !== RESP_OKAY)
      error("regs", $sformatf("read of %03h answered %0d", address, response));
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value, logic [3:0] strobes = 4'hf);
    logic [31:0] unused;
    logic [1:0] unused_response;
    logic [1:0] response;
    axi(1'b1, address, value, strobes, 1'b0, '0, unused, unused_response, response);
    if (response !== RESP_OKAY)
      error("regs", $sformatf("write of %03h answered %0d", address, response));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      error("regs", $sformatf("%s: %03h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // resets, each asserted at an arbitrary point and released after a rising edge
  task automatic reset_core(int length);
    @(posedge core_clk);
    #(period_ns * 0.37);
    note($sformatf("core reset for %0d cycles", length));
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    excuse_all();
    repeat (length) @(posedge core_clk);
    excuse_all();
    #0.1;
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    expect_corrected = 0;
    expect_uncorrectable = 0;
    expect_log_valid = 1'b0;
    moves_base = moves_seen;
  endtask

  task automatic reset_cfg(int length);
    @(posedge cfg_clk);
    #(period_ns * 0.61);
    note($sformatf("cfg reset for %0d cycles", length));
    cfg_rst_n = 1'b0;
    cfg_in_reset = 1'b1;
    repeat (length) @(posedge cfg_clk);
    #0.1;
    cfg_rst_n = 1'b1;
    cfg_in_reset = 1'b0;
  endtask

  task automatic reset_rx(int port, int length);
    rx_edge(port);
    #0.29;
    note($sformatf("%s rx reset for %0d cycles", port_name(port), length));
    rx_rst_n[port] = 1'b0;
    rx_in_reset[port] = 1'b1;
    excuse_recent(port, 40);
    repeat (length) rx_edge(port);
    #0.1;
    rx_rst_n[port] = 1'b1;
    rx_in_reset[port] = 1'b0;
    poke_rx[port] = 1'b1;
  endtask

  task automatic reset_tx(int port, int length);
    tx_edge(port);
    #0.71;
    note($sformatf("%s tx reset for %0d cycles", port_name(port), length));
    tx_rst_n[port] = 1'b0;
    tx_in_reset[port] = 1'b1;
    excuse_toward(port);
    repeat (length) tx_edge(port);
    #0.1;
    tx_rst_n[port] = 1'b1;
    tx_in_reset[port] = 1'b0;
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
    for (int p = 0; p < ports; p++) begin
      rx_edge(p);
      #0.1;
      rx_rst_n[p] = 1'b1;
      rx_in_reset[p] = 1'b0;
      tx_edge(p);
      #0.1;
      tx_rst_n[p] = 1'b1;
      tx_in_reset[p] = 1'b0;
    end
  endtask

  // links up and every upstream credit given
  task automatic wait_links(int limit);
    int waited;
    bit ready;
    waited = 0;
    do begin
      ready = 1'b1;
      for (int p = 0; p < ports; p++) begin
        if (!rx_link_up[p] || !down_up[p])
          ready = 1'b0;
        for (int v = 0; v < 4; v++)
          if (up_credits[p][v] != LINK_CREDITS)
            ready = 1'b0;
      end
      if (!ready)
        cycles(1);
      waited += 1;
    end while (!ready && waited < limit);
    if (!ready)
      error("credit", "links not up with all credits given");
  endtask

  task automatic start_traffic(mix_t mix, int gap, real host_interval_ns);
    foreach (gen_on[p]) begin
      gen_mix[p] = mix;
      gen_gap[p] = gap;
      gen_left[p] = -1;
      gen_on[p] = 1'b1;
    end
    host_gen_interval_ns = host_interval_ns;
    host_gen_on = host_interval_ns > 0.0;
  endtask

  task automatic stop_traffic();
    foreach (gen_on[p])
      gen_on[p] = 1'b0;
    host_gen_on = 1'b0;
  endtask

  // every flit out, none stuck
  task automatic drain(int limit);
    int waited;
    real quiet_since;
    stop_traffic();
    waited = 0;
    while ((pending != 0 || queued() != 0) && waited < limit) begin
      cycles(1);
      waited += 1;
    end
    if (pending != 0 || queued() != 0)
      error("delivery", $sformatf("%0d flits still inside and %0d queued %0d cycles after the traffic stopped", pending,
                                  queued(), waited));
    else
      note($sformatf("drained in %0d cycles", waited));
    cycles(200);
  endtask

  // every credit back on both sides of every link
  task automatic check_balance();
    logic [31:0] value[4];
    bit home;
    int waited;
    waited = 0;
    do begin
      home = 1'b1;
      for (int p = 0; p < ports; p++) begin
        reg_read(REG_CREDITS + 12'(4 * p), value[p]);
        if (value[p] !== CREDITS_FULL || !down_up[p] || !rx_link_up[p])
          home = 1'b0;
        for (int v = 0; v < 4; v++)
          if (up_credits[p][v] != LINK_CREDITS || down_held[p][v] != 0 || down_to_issue[p][v] != 0)
            home = 1'b0;
      end
      waited += 1;
    end while (!home && waited < 40);
    for (int p = 0; p < ports; p++) begin
      if (!down_up[p] || !rx_link_up[p])
        error("credit", $sformatf("%s link not up at the end", port_name(p)));
      if (value[p] !== CREDITS_FULL)
        error("credit", $sformatf("%s holds downstream credits %08h, expected %08h", port_name(p), value[p], CREDITS_FULL));
      for (int v = 0; v < 4; v++) begin
        if (up_credits[p][v] != LINK_CREDITS)
          error("credit", $sformatf("%s upstream holds %0d credits of vn %0d at the end", port_name(p), up_credits[p][v], v));
        if (down_held[p][v] != 0 || down_to_issue[p][v] != 0)
          error("credit", $sformatf("%s downstream vn %0d: %0d entries held, %0d credits not returned", port_name(p), v,
                                    down_held[p][v], down_to_issue[p][v]));
      end
    end
    if (home)
      note("credit balance: 24 per VN on both sides of every link");
  endtask

  // error and move counters against what the run caused, once the traffic has drained
  task automatic check_counters();
    logic [31:0] value;
    int seen;
    int lost;

    reg_expect(REG_ECC_CORRECTED, 32'(expect_corrected), "ECC_CORRECTED at the end of the run");
    reg_expect(REG_ECC_UNCORRECTABLE, 32'(expect_uncorrectable), "ECC_UNCORRECTABLE at the end of the run");
    reg_expect(REG_PARITY_ERRORS, 32'd0, "PARITY_ERRORS at the end of the run");
    reg_read(REG_ECC_LOG, value);
    if (!expect_log_valid && value !== 32'd0)
      error("regs", $sformatf("ECC_LOG %08h at the end of the run, expected 0", value));
    if (expect_log_valid && (value[31] !== 1'b1 || value[25:24] !== expect_log_vn ||
                             int'(value[22:16]) != expect_log_entry || value[9:0] == 10'd0))
      error("regs", $sformatf("ECC_LOG %08h at the end of the run, expected valid, vn %0d, entry %0d and a syndrome",
                              value, expect_log_vn, expect_log_entry));

    // a flit that a reset lost may have been counted as moved before it was lost
    seen = moves_seen - moves_base;
    lost = 0;
    foreach (outstanding[id])
      if (records[id].may_lose)
        lost += 1;
    reg_read(REG_MOVES, value);
    if (!$isunknown(value) && int'(value) >= seen && int'(value) <= seen + lost)
      note($sformatf("MOVES %0d, %0d flits seen leaving on the escape VN", value, seen));
    else
      error("regs", $sformatf("MOVES %0d at the end of the run, but %0d flits left on the escape VN after a move (%0d lost)",
                              value, seen, lost));
  endtask

  // regional gates closed, read through STATUS
  task automatic wait_gates_closed(int limit, output bit closed, output real when_ns);
    logic [31:0] status;
    int polls;
    closed = 1'b0;
    polls = 0;
    when_ns = 0.0;
    while (!closed && polls < limit) begin
      reg_read(REG_STATUS, status);
      if (status[15:8] == 8'h00) begin
        closed = 1'b1;
        when_ns = $realtime;
      end else begin
        polls += 1;
        cycles(8);
      end
    end
    if (!closed)
      error("gates", $sformatf("regional gates still open (STATUS %08h)", status));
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

  task automatic finish_run();
    string verdict;
    settle();
    $display("flits: %0d sent, %0d delivered, %0d lost where a reset allows it (%0d excused)", total_sent(),
             total_delivered(), lost_count, excused_count);
    $display("delivered per output: xpos %0d, xneg %0d, ypos %0d, yneg %0d, host requests %0d, host responses %0d",
             delivered_count[0], delivered_count[1], delivered_count[2], delivered_count[3], delivered_count[4],
             delivered_count[5]);
    $display("cycles with rx_ready low while up: xpos %0d, xneg %0d, ypos %0d, yneg %0d", ready_low_cycles[0],
             ready_low_cycles[1], ready_low_cycles[2], ready_low_cycles[3]);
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

  // sustained line rate on every port, then quiet ports with closed gates
  task automatic test_workload();
    real start_ns;
    real end_ns;
    real idle_start_ns;
    real idle_end_ns;
    real rate;
    real slowest;
    int low_total;
    bit closed;
    logic [31:0] status;

    start_traffic(MIX_WORKLOAD, 0, 9.0 / 4.0);
    cycles(700);
    foreach (window_flits[p]) begin
      window_flits[p] = 0;
      ready_low_window[p] = 0;
      credit_stall_window[p] = 0;
      tx_idle_window[p] = 0;
    end
    window_on = 1'b1;
    start_ns = $realtime;
    cycles(WINDOW_CYCLES);
    window_on = 1'b0;
    end_ns = $realtime;

    slowest = 1.0e9;
    low_total = 0;
    for (int p = 0; p < ports; p++) begin
      rate = window_flits[p] * 1000.0 / WINDOW_CYCLES;
      if (rate < slowest)
        slowest = rate;
      low_total += ready_low_window[p];
      $display("port %s: %0d flits in %0d cycles, %0.1f per 1000 cycles; rx_ready low in %0d, no credit in %0d, tx idle in %0d link cycles",
               port_name(p), window_flits[p], WINDOW_CYCLES, rate, ready_low_window[p], credit_stall_window[p],
               tx_idle_window[p]);
    end

    drain(4000);
    check_balance();
    wait_gates_closed(400, closed, idle_start_ns);
    cycles(400);
    idle_end_ns = $realtime;
    reg_read(REG_STATUS, status);
    if (status[15:8] != 8'h00)
      error("gates", $sformatf("a regional gate opened in the idle window (STATUS %08h)", status));

    $display("FIGURE port_flits_per_1000_cycles %0.1f", slowest);
    $display("FIGURE rx_ready_low_cycles %0d", low_total);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.1f", idle_end_ns);
  endtask

  task automatic wait_link_back(int port, int limit);
    int waited;
    waited = 0;
    while (!(rx_link_up[port] && down_up[port]) && waited < limit) begin
      cycles(1);
      waited += 1;
    end
    if (!(rx_link_up[port] && down_up[port]))
      error("reset", $sformatf("%s link did not come back within %0d cycles", port_name(port), limit));
  endtask

  // core reset in mid traffic, host transfers offered from the first cycle after it
  task automatic test_reset_core();
    host_wrong_class = 1'b1;
    start_traffic(MIX_ANY, 1, 6.0);
    cycles(500);
    host_directed[0].push_back(host_flit(0, 2'd0, 1'b0));
    host_directed[1].push_back(host_flit(3, 2'd3, 1'b0));
    reset_core(24);
    for (int p = 0; p < ports; p++)
      wait_link_back(p, 600);
    cycles(500);
    host_directed[0].push_back(host_flit(2, 2'd1, 1'b0));
    host_directed[1].push_back(host_flit(1, 2'd2, 1'b0));
    reset_core(3);
    for (int p = 0; p < ports; p++)
      wait_link_back(p, 600);
    cycles(500);
  endtask

  // each receive side alone, then the upstream transmitter going down and up
  task automatic test_reset_rx();
    host_gen_two_dims = 1'b1;
    start_traffic(MIX_ANY, 0, 6.0);
    cycles(400);
    for (int p = 0; p < ports; p++) begin
      reset_rx(p, 10 + 4 * p);
      wait_link_back(p, 600);
      cycles(250);
    end
    note("xneg upstream transmitter down");
    sender_on[1] = 1'b0;
    excuse_recent(1, 40);
    cycles(50);
    sender_on[1] = 1'b1;
    note("xneg upstream transmitter up");
    wait_link_back(1, 600);
    cycles(400);
  endtask

  // a downstream receiver reset while straight and turning flits wait for the port behind a slow link. only the
  // transmit FIFO, the transmit output register and up to 3 flits booked as the link fell may be lost.
  task automatic reset_downstream(int port, int length);
    int unsigned waiting[$];
    int turn_src;
    int lost;
    int left;
    int quiet;
    int allowed;

    turn_src = (port < 2) ? 2 + port : port - 2;
    tx_stall[port] = 14;
    gen_mix[port] = MIX_STRAIGHT;
    gen_vns[port] = 4'hf;
    gen_gap[port] = 0;
    gen_left[port] = 48;
    gen_on[port] = 1'b1;
    for (int i = 0; i < 16; i++) begin
      link_directed[turn_src].push_back(turn_flit(turn_src, port, 2'd2 * 2'(i % 2)));
      host_directed[i % 2].push_back(host_flit(port, 2'(2 * (i % 2)), 1'b0));
    end
    cycles(250);

    foreach (outstanding[id])
      if (records[id].route.outputs[port] && !records[id].may_lose)
        waiting.push_back(id);
    note($sformatf("%s downstream receiver reset for %0d cycles, %0d flits waiting for the port", port_name(port),
                   length, waiting.size()));
    down_reset[port] = 1'b1;
    foreach (waiting[i])
      excuse(waiting[i]);
    cycles(length);
    tx_stall[port] = 0;
    down_reset[port] = 1'b0;
    wait_link_back(port, 600);
    wait_delivered(2000);
    gen_on[port] = 1'b0;

    // excused flits are not counted as pending, so wait until none has left for a while
    quiet = 0;
    lost = waiting.size();
    while (quiet < 300) begin
      cycles(1);
      left = 0;
      foreach (waiting[i])
        if (!records[waiting[i]].delivered)
          left += 1;
      quiet = (left == lost) ? quiet + 1 : 0;
      lost = left;
    end
    allowed = TX_FIFO_DEPTH + 1 + 3;
    if (lost > allowed)
      error("reset", $sformatf("%s lost %0d of %0d waiting flits across a downstream receiver reset, at most %0d may be lost",
                               port_name(port), lost, waiting.size(), allowed));
    else
      note($sformatf("%s lost %0d of %0d waiting flits across the downstream receiver reset", port_name(port), lost,
                     waiting.size()));
  endtask

  // the downstream keeps every flit, so the port sends exactly one session's credits of each vn
  task automatic credit_limit(int port, string after);
    consume_hold[port] = 1'b1;
    for (int i = 0; i < 26; i++)
      for (int v = 0; v < 4; v++)
        link_directed[port].push_back(straight_flit(port, 2'(v)));
    cycles(400);
    for (int v = 0; v < 4; v++)
      if (down_held[port][v] != LINK_CREDITS)
        error("credit", $sformatf("after %s, %s sent %0d flits of vn %0d on %0d fresh credits", after, port_name(port),
                                  down_held[port][v], v, LINK_CREDITS));
    consume_hold[port] = 1'b0;
    wait_delivered(1500);
  endtask

  // each transmit side alone in traffic, then on an idle link holding every credit
  task automatic test_reset_tx();
    foreach (tx_stall[p])
      tx_stall[p] = 3;
    start_traffic(MIX_ANY, 0, 6.0);
    cycles(400);
    for (int p = 0; p < ports; p++) begin
      reset_tx(p, 10 + 3 * p);
      wait_link_back(p, 600);
      cycles(250);
    end
    foreach (tx_stall[p])
      tx_stall[p] = 0;
    drain(4000);

    for (int p = 0; p < ports; p++)
      reset_downstream((p + 1) % 4, 40 + 7 * p);

    note("idle xpos link: transmitter reset alone");
    reset_tx(0, 6);
    wait_link_back(0, 600);
    cycles(100);
    credit_limit(0, "its transmitter reset");
    for (int i = 0; i < 6; i++) begin
      link_directed[0].push_back(straight_flit(0, 2'(i)));
      link_directed[2].push_back(turn_flit(2, 0, 2'd2 * 2'(i % 2)));
      host_directed[i % 2].push_back(host_flit(0, 2'(2 * (i % 2) + i / 4), 1'b0));
    end
    wait_delivered(1500);

    note("idle links: core reset alone");
    reset_core(8);
    for (int p = 0; p < ports; p++)
      wait_link_back(p, 600);
    cycles(100);
    check_balance();
    for (int p = 0; p < ports; p++)
      for (int i = 0; i < 4; i++)
        link_directed[p].push_back(straight_flit(p, 2'(i)));
    wait_delivered(1500);
  endtask

  // resets away from clock edges

  // true within 3 ps of an edge of core_clk or of a link clock, where simulators may order a reset change either way
  function automatic bit near_edge(real at);
    real half;
    real phase;
    half = period_ns / 2.0;
    phase = at - half * $floor(at / half);
    if (phase < 0.003 || phase > half - 0.003)
      return 1'b1;
    for (int k = 0; k < 8; k++) begin
      phase = at - ((k < 4) ? RX_PHASE[k] : TX_PHASE[k - 4]);
      phase -= 0.5 * $floor(phase / 0.5);
      if (phase < 0.003 || phase > 0.497)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // delay from a rising edge of core_clk to a point at least 40 ps from both rising edges, for a change of the
  // given width
  function automatic real inside_cycle(real width);
    real offset;
    do
      offset = real'(40 + random_below(int'((period_ns - width) * 1000.0) - 80)) / 1000.0;
    while (near_edge($realtime + offset) || near_edge($realtime + offset + width));
    return offset;
  endfunction

  localparam int HOST_RESETS = 10;

  function automatic string host_pin(int i);
    case (i)
      0: return "host_in_req_ready";
      1: return "host_in_rsp_ready";
      2: return "host_out_req_valid";
      default: return "host_out_rsp_valid";
    endcase
  endfunction

  task automatic host_pins_low(int round, string when, ref bit [3:0] reported);
    logic [3:0] pins;
    string level;
    pins = {host_out_valid, host_in_ready};
    for (int i = 0; i < 4; i++)
      if (pins[i] !== 1'b0 && !reported[i]) begin
        if (pins[i] === 1'b1)
          level = "high";
        else
          level = "unknown";
        error("reset", $sformatf("%s %s while core_rst_n is low, %s (reset %0d of %0d)", host_pin(i), level, when,
                                 round + 1, HOST_RESETS));
        reported[i] = 1'b1;
      end
  endtask

  // core resets that fall and rise inside a cycle while both host inputs offer flits against high readies. on even
  // rounds the host stops taking flits a while before, so that both ejection valids are high as the reset falls.
  task automatic test_host_reset();
    logic [3:0] pins;
    logic [3:0] wanted;
    bit [3:0] reported;
    int at_fall[4];
    int into_reset;
    int length;
    int tries;

    at_fall = '{default: 0};
    into_reset = 0;
    start_traffic(MIX_ANY, 1, 3.0);
    gen_mix[2] = MIX_EJECT;
    gen_mix[3] = MIX_EJECT;
    cycles(300);

    for (int round = 0; round < HOST_RESETS; round++) begin
      if (round % 2 == 0)
        host_out_ready_on = '{1'b0, 1'b0};
      cycles(12);

      // a cycle in which the pins wanted are high at the chosen point
      wanted = (round % 2 == 0) ? 4'hf : 4'h3;
      tries = 0;
      do begin
        for (int c = 0; c < 2; c++)
          while (host_directed[c].size() < 3)
            host_directed[c].push_back(host_flit(random_below(4), 2'(2 * c + random_below(2)), 1'b0));
        @(posedge core_clk);
        #(inside_cycle(0.0));
        pins = {host_out_valid, host_in_ready & host_in_valid};
        tries += 1;
      end while ((pins & wanted) !== wanted && tries < 40);

      length = 3 + random_below(8);
      for (int i = 0; i < 4; i++)
        if (pins[i] === 1'b1)
          at_fall[i] += 1;
      note($sformatf("core reset %0d of %0d for %0d cycles, host pins %04b as it falls", round + 1, HOST_RESETS,
                     length, pins));
      core_rst_n = 1'b0;
      core_in_reset = 1'b1;
      excuse_all();

      reported = '0;
      #0.01;
      host_pins_low(round, "10 ps after it fell", reported);
      for (int k = 1; k <= length; k++) begin
        @(posedge core_clk);
        for (int c = 0; c < 2; c++)
          if (host_in_valid[c] === 1'b1 && host_in_ready[c] === 1'b1)
            into_reset += 1;
        host_pins_low(round, $sformatf("at core_clk edge %0d of the reset", k), reported);
      end

      #(inside_cycle(0.0));
      excuse_all();
      core_rst_n = 1'b1;
      core_in_reset = 1'b0;
      expect_corrected = 0;
      expect_uncorrectable = 0;
      expect_log_valid = 1'b0;
      moves_base = moves_seen;
      host_out_ready_on = '{1'b1, 1'b1};
      for (int p = 0; p < ports; p++)
        wait_link_back(p, 600);
      cycles(150 + random_below(100));
    end

    note($sformatf("host inputs took %0d flits at core_clk edges inside the resets", into_reset));
    for (int i = 0; i < 4; i++)
      if (2 * at_fall[i] < HOST_RESETS)
        error("reset", $sformatf("%s high as core_rst_n fell in only %0d of %0d resets", host_pin(i), at_fall[i],
                                 HOST_RESETS));
  endtask

  localparam int CORE_PULSES = 40;
  localparam int TX_PULSES = 100;

  // core_rst_n low for part of a cycle, between two rising edges of core_clk
  task automatic core_pulse(real width, int number);
    @(posedge core_clk);
    #(inside_cycle(width));
    note($sformatf("core pulse %0d of %0.3f ns", number + 1, width));
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    excuse_all();
    #(width);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    expect_corrected = 0;
    expect_uncorrectable = 0;
    expect_log_valid = 1'b0;
    moves_base = moves_seen;
  endtask

  // a port's tx_rst_n low for a moment anywhere in its cycle, keeping the flits that it puts at risk
  task automatic tx_pulse(int port, real width, int number, ref int unsigned at_risk[$]);
    real offset;
    tx_edge(port);
    do
      offset = real'(random_below(1000)) / 1000.0;
    while (near_edge($realtime + offset) || near_edge($realtime + offset + width));
    #(offset);
    note($sformatf("%s tx pulse %0d of %0.3f ns", port_name(port), number + 1, width));
    tx_rst_n[port] = 1'b0;
    tx_in_reset[port] = 1'b1;
    foreach (outstanding[id])
      if (records[id].route.outputs[port] && !records[id].may_lose)
        at_risk.push_back(id);
    excuse_toward(port);
    #(width);
    tx_rst_n[port] = 1'b1;
    tx_in_reset[port] = 1'b0;
  endtask

  // every link of the mask seen down, at both ends or at the downstream alone, then up again
  task automatic links_cycle(bit [3:0] mask, bit both, string what);
    bit [3:0] rx_down;
    bit [3:0] tx_down;
    int waited;

    rx_down = both ? ~mask : 4'hf;
    tx_down = ~mask;
    waited = 0;
    while ((rx_down & tx_down) != 4'hf && waited < 16) begin
      cycles(1);
      for (int p = 0; p < ports; p++) begin
        rx_down[p] |= !rx_link_up[p];
        tx_down[p] |= !down_up[p];
      end
      waited += 1;
    end
    for (int p = 0; p < ports; p++)
      if (mask[p]) begin
        if (!(rx_down[p] && tx_down[p]))
          error("reset", $sformatf("%s link stayed up across %s", port_name(p), what));
        wait_link_back(p, 600);
      end
  endtask

  // short core pulses in traffic, then short transmit pulses, each followed by the checks of a full reset
  task automatic test_reset_pulse();
    int unsigned at_risk[$];
    int lost;
    int port;

    start_traffic(MIX_ANY, 1, 6.0);
    cycles(300);
    for (int i = 0; i < CORE_PULSES; i++) begin
      core_pulse(real'(50 + random_below(131)) / 1000.0, i);
      links_cycle(4'hf, 1'b1, $sformatf("core pulse %0d", i + 1));
      cycles(40 + random_below(60));
    end
    note($sformatf("%0d core pulses done", CORE_PULSES));
    drain(4000);
    check_balance();
    for (int p = 0; p < ports; p++)
      staging_capacity(p);

    // slow downstreams keep the transmit FIFOs filled
    foreach (tx_stall[p])
      tx_stall[p] = 3;
    start_traffic(MIX_ANY, 0, 6.0);
    cycles(200);
    for (int i = 0; i < TX_PULSES; i++) begin
      port = random_below(4);
      tx_pulse(port, real'(50 + random_below(201)) / 1000.0, i, at_risk);
      links_cycle(4'(1 << port), 1'b0, $sformatf("transmit pulse %0d", i + 1));
      cycles(20 + random_below(40));
    end
    note($sformatf("%0d transmit pulses done", TX_PULSES));
    foreach (tx_stall[p])
      tx_stall[p] = 0;
    drain(4000);

    // a flit at risk may stay inside past later pulses, so only the total is bounded
    lost = 0;
    foreach (at_risk[i])
      if (!records[at_risk[i]].delivered)
        lost += 1;
    note($sformatf("%0d of %0d flits put at risk by transmit pulses lost", lost, at_risk.size()));
    if (lost > TX_PULSES * (TX_FIFO_DEPTH + 1 + 3))
      error("reset", $sformatf("%0d flits lost in %0d transmit pulses, at most %0d in each may be lost", lost, TX_PULSES,
                               TX_FIFO_DEPTH + 1 + 3));

    check_balance();
    for (int p = 0; p < ports; p++) begin
      staging_capacity(p);
      credit_limit(p, "transmit pulses");
    end
  endtask

  // PORT_ENABLE clears and upstream transmitter drops in straight traffic on every port, each timed from a flit that
  // the port takes, so that the fall of rx_up often meets a flit reaching the head of an empty receive FIFO
  localparam int LINK_DROPS = 75;

  bit [3:0] enabled_ports = 4'hf;
  bit watching_falls = 1'b0;
  int rx_falls[4] = '{default: 0};
  int falls_on_flit[4] = '{default: 0};
  int enable_clears = 0;
  // forked runs are counted rather than joined, since the sign-off's build of the bench splits long processes and
  // loses the join
  int drops_done = 0;
  int sender_drops = 0;

  task automatic rx_fall(int port);
    case (port)
      0: @(negedge rx_clk[0]);
      1: @(negedge rx_clk[1]);
      2: @(negedge rx_clk[2]);
      default: @(negedge rx_clk[3]);
    endcase
  endtask

  // just after the falling edge at which the upstream offers a flit that the port takes at the next rising edge
  task automatic wait_taken(int port);
    int edges;
    edges = 0;
    do begin
      rx_fall(port);
      #0.05;
      edges += 1;
    end while (!(rx_valid[port] === 1'b1 && rx_ready[port] === 1'b1) && edges < 200);
    if (edges >= 200)
      error("delivery", $sformatf("%s took no flit in 200 link cycles", port_name(port)));
  endtask

  // falls of rx_up, and those at a rising edge that also took a flit
  task automatic watch_falls(int port);
    bit was_up;
    bit was_taken;
    was_up = 1'b0;
    was_taken = 1'b0;
    while (watching_falls) begin
      rx_fall(port);
      #0.05;
      if (was_up && rx_up[port] !== 1'b1) begin
        rx_falls[port] += 1;
        if (was_taken)
          falls_on_flit[port] += 1;
      end
      was_up = (rx_up[port] === 1'b1);
      was_taken = (rx_valid[port] === 1'b1 && rx_ready[port] === 1'b1);
    end
  endtask

  task automatic wait_down(int port, bit both, string what);
    int waited;
    waited = 0;
    while ((rx_link_up[port] || both && down_up[port]) && waited < 24) begin
      cycles(1);
      waited += 1;
    end
    if (rx_link_up[port] || both && down_up[port])
      error("link", $sformatf("%s link stayed up across %s", port_name(port), what));
  endtask

  task automatic link_drops(int port);
    int gap;
    int offset;
    int length;
    string what;

    for (int i = 0; i < LINK_DROPS; i++) begin
      gap = 4 + random_below(5);
      gen_gap[port] = gap;
      wait_taken(port);
      wait_taken(port);
      offset = random_below(5);
      if (random_below(2) == 0) begin
        repeat (offset) rx_fall(port);
        what = $sformatf("port enable clear %0d", i + 1);
        note($sformatf("%s %s, gap %0d, offset %0d", port_name(port), what, gap, offset));
        enabled_ports[port] = 1'b0;
        excuse_recent(port, 40);
        excuse_toward(port);
        reg_write(REG_PORT_ENABLE, 32'(enabled_ports));
        wait_down(port, 1'b1, what);
        cycles(random_below(5));
        enabled_ports[port] = 1'b1;
        reg_write(REG_PORT_ENABLE, 32'(enabled_ports));
        enable_clears += 1;
      end else begin
        // rx_up falls at the third rising edge after rx_sender_up, and the next flit comes gap + 1 falling edges
        // after the last, so offset 2 has rx_up fall at the edge that takes it
        repeat (gap - 4 + offset) rx_fall(port);
        #0.05;
        what = $sformatf("upstream drop %0d", i + 1);
        note($sformatf("%s %s, gap %0d, offset %0d", port_name(port), what, gap, offset));
        sender_on[port] = 1'b0;
        excuse_recent(port, 40);
        length = 2 + random_below(5);
        repeat (length) rx_fall(port);
        #0.05;
        sender_on[port] = 1'b1;
        wait_down(port, 1'b0, what);
        sender_drops += 1;
      end
      wait_link_back(port, 600);
      cycles(10 + random_below(30));
    end
  endtask

  task automatic test_link_drop();
    int lost;
    int allowed;
    int falls;
    int on_flit;

    foreach (send_while_up[p])
      send_while_up[p] = 1'b1;
    start_traffic(MIX_STRAIGHT, 4, 0.0);
    cycles(200);
    watching_falls = 1'b1;
    fork
      watch_falls(0);
      watch_falls(1);
      watch_falls(2);
      watch_falls(3);
    join_none
    drops_done = 0;
    fork
      begin link_drops(0); drops_done += 1; end
      begin link_drops(1); drops_done += 1; end
      begin link_drops(2); drops_done += 1; end
      begin link_drops(3); drops_done += 1; end
    join_none
    wait (drops_done == 4);
    watching_falls = 1'b0;
    drain(4000);

    falls = 0;
    on_flit = 0;
    foreach (rx_falls[p]) begin
      falls += rx_falls[p];
      on_flit += falls_on_flit[p];
    end
    note($sformatf("%0d port enable clears and %0d upstream drops: rx_up fell %0d times, %0d at an edge that took a flit",
                   enable_clears, sender_drops, falls, on_flit));
    if (10 * on_flit < falls)
      error("link", $sformatf("rx_up fell at an edge that took a flit only %0d times in %0d, so the timing went untested",
                              on_flit, falls));

    // the receive FIFO is flushed at every fall, and a port enable clear also discards the transmit side's flits
    lost = 0;
    foreach (outstanding[id])
      if (records[id].may_lose)
        lost += 1;
    allowed = sender_drops * RX_FIFO_DEPTH + enable_clears * (RX_FIFO_DEPTH + TX_FIFO_DEPTH + 1 + 3);
    note($sformatf("%0d flits lost across the link drops", lost));
    if (lost > allowed)
      error("link", $sformatf("%0d flits lost in %0d port enable clears and %0d upstream drops, at most %0d may be",
                              lost, enable_clears, sender_drops, allowed));

    foreach (send_while_up[p])
      send_while_up[p] = 1'b0;
    check_balance();
    for (int p = 0; p < ports; p++)
      credit_limit(p, "link drops");
  endtask

  localparam int SHORT_ROUNDS = 10;

  int unsigned short_at_risk[$];
  int short_round;
  int short_done;
  string short_what;

  // a port's CREDITS register once its traffic has drained, never above 24 of a VN and back at 24 of each
  task automatic idle_credits(int port, string after);
    logic [31:0] value;
    bit over;
    int polls;

    over = 1'b0;
    polls = 0;
    do begin
      reg_read(REG_CREDITS + 12'(4 * port), value);
      for (int v = 0; v < 4; v++)
        if (value[8 * v +: 5] > 5'(LINK_CREDITS))
          over = 1'b1;
      polls += 1;
    end while (value !== CREDITS_FULL && !over && polls < 40);
    if (value !== CREDITS_FULL)
      error("credit", $sformatf("after %s, %s holds downstream credits %08h with its traffic drained, expected %08h",
                                after, port_name(port), value, CREDITS_FULL));
  endtask

  // flits committed behind a slow downstream as tx_up falls for 4 to 20 cycles, rises for a single cycle, too short
  // for a credit, and falls again for 4 before the link comes back for good
  task automatic short_session(int port, int round);
    int turn_src;
    int low;
    real phase;

    turn_src = (port < 2) ? 2 + port : port - 2;
    tx_stall[port] = 12;
    for (int i = 0; i < 8; i++) begin
      for (int v = 0; v < 4; v++)
        link_directed[port].push_back(straight_flit(port, 2'(v)));
      link_directed[turn_src].push_back(turn_flit(turn_src, port, 2'd2 * 2'(i % 2)));
      host_directed[i % 2].push_back(host_flit(port, 2'(2 * (i % 2)), 1'b0));
    end
    cycles(60 + random_below(60));

    // the script starts at the sink's next falling edge, at a random point of the core cycle
    tx_edge(port);
    low = 4 + random_below(17);
    phase = $realtime + 0.5 - period_ns / 2.0;
    phase -= period_ns * $floor(phase / period_ns);
    note($sformatf("%s short session %0d of %0d: tx_up low for %0d cycles, high for 1 and low for 4, %0.3f ns after a core edge",
                   port_name(port), 4 * round + port + 1, 4 * SHORT_ROUNDS, low, phase));
    foreach (outstanding[id])
      if (records[id].route.outputs[port] && !records[id].may_lose)
        short_at_risk.push_back(id);
    excuse_toward(port);
    repeat (low)
      down_levels[port].push_back(1'b0);
    down_levels[port].push_back(1'b1);
    repeat (4)
      down_levels[port].push_back(1'b0);
    while (down_levels[port].size() != 0)
      tx_edge(port);

    // the one-cycle session may lose what was sent toward the port since the first fall
    foreach (outstanding[id])
      if (records[id].route.outputs[port] && !records[id].may_lose)
        short_at_risk.push_back(id);
    excuse_toward(port);
    tx_stall[port] = 0;
  endtask

  // rounds of a short session on every port, each port at its own point. once idle each port must hold 24 credits of
  // each vn, and a downstream that keeps every flit must get exactly 24 of each.
  task automatic test_short_session();
    string what;
    int lost;

    for (int round = 0; round < SHORT_ROUNDS; round++) begin
      short_round = round;
      short_done = 0;
      fork
        begin short_session(0, short_round); short_done += 1; end
        begin short_session(1, short_round); short_done += 1; end
        begin short_session(2, short_round); short_done += 1; end
        begin short_session(3, short_round); short_done += 1; end
      join_none
      wait (short_done == 4);
      wait_delivered(3000);
      what = $sformatf("short session round %0d of %0d", round + 1, SHORT_ROUNDS);
      short_what = what;
      for (int p = 0; p < ports; p++)
        idle_credits(p, what);
      short_done = 0;
      fork
        begin credit_limit(0, short_what); short_done += 1; end
        begin credit_limit(1, short_what); short_done += 1; end
        begin credit_limit(2, short_what); short_done += 1; end
        begin credit_limit(3, short_what); short_done += 1; end
      join_none
      wait (short_done == 4);
    end

    lost = 0;
    foreach (short_at_risk[i])
      if (!records[short_at_risk[i]].delivered)
        lost += 1;
    note($sformatf("%0d of %0d flits put at risk by %0d short sessions lost", lost, short_at_risk.size(),
                   4 * SHORT_ROUNDS));
    if (lost > 2 * 4 * SHORT_ROUNDS * (TX_FIFO_DEPTH + 1 + 3))
      error("reset", $sformatf("%0d flits lost in %0d short sessions, at most %0d at each of their %0d falls may be lost",
                               lost, 4 * SHORT_ROUNDS, TX_FIFO_DEPTH + 1 + 3, 2 * 4 * SHORT_ROUNDS));
  endtask

  // register port, including a read and a write of one register in one cycle and a cfg reset in traffic
  task automatic test_axi();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [1:0] response;
    logic [1:0] write_response;
    logic [11:0] unmapped[5];

    // reset values, then writes to read-write, read-only and write-clear registers, each followed by a read
    for (int i = 0; i < 12; i++)
      reg_expect(RESET_VALUES[i].address, RESET_VALUES[i].value, "value after reset");
    reg_read(REG_STATUS, value);
    if (value[7:0] !== 8'hff)
      error("regs", $sformatf("STATUS %08h: links not all up", value));
    for (int i = 0; i < 7; i++) begin
      reg_write(WRITES[i].address, WRITES[i].data, WRITES[i].strobes);
      reg_expect(WRITES[i].address, WRITES[i].expected, $sformatf("after writing %08h under strobes %04b",
                                                                   WRITES[i].data, WRITES[i].strobes));
    end

    // unmapped addresses
    unmapped = '{12'h024, 12'h02c, 12'h040, 12'h100, 12'hffc};
    for (int i = 0; i < 5; i++) begin
      axi(1'b0, '0, '0, '0, 1'b1, unmapped[i], value, response, write_response);
      if (response !== RESP_SLVERR || value !== 32'h0)
        error("axi", $sformatf("read of unmapped %03h gave %08h with response %0d", unmapped[i], value, response));
      axi(1'b1, unmapped[i], 32'hffff_ffff, 4'hf, 1'b0, '0, value, response, write_response);
      if (write_response !== RESP_SLVERR)
        error("axi", $sformatf("write of unmapped %03h gave response %0d", unmapped[i], write_response));
    end

    // a read and a write of one register in the same cycle, where the read returns the old value
    reg_read(REG_TIMEOUT, old_value);
    axi(1'b1, REG_TIMEOUT, 32'h0000_0011, 4'hf, 1'b1, REG_TIMEOUT, value, response, write_response);
    if (write_response !== RESP_OKAY || response !== RESP_OKAY)
      error("axi", "read and write in one cycle not both OKAY");
    if (value !== old_value)
      error("axi", $sformatf("read in the cycle of a write returned %08h, expected the old value %08h", value, old_value));
    reg_expect(REG_TIMEOUT, 32'h0000_0011, "ADAPTIVE_TIMEOUT after the write in the same cycle");
    reg_write(REG_TIMEOUT, 32'd64);

    // port enable holds the link down in both directions
    reg_write(REG_PORT_ENABLE, 32'h0000_000e);
    cycles(200);
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b0 || value[4] !== 1'b0 || down_up[0] || rx_link_up[0])
      error("regs", $sformatf("xpos still up with its port disabled (STATUS %08h)", value));
    reg_write(REG_PORT_ENABLE, 32'h0000_000f);
    wait_link_back(0, 600);

    // cfg reset in traffic, with a read and a write in the first cycle after it
    reg_write(REG_TIMEOUT, 32'h0000_0100);
    start_traffic(MIX_ANY, 1, 6.0);
    cycles(400);
    reset_cfg(12);
    axi(1'b1, REG_ID, 32'h0, 4'hf, 1'b1, REG_TIMEOUT, value, response, write_response);
    if (response !== RESP_OKAY || value !== 32'd64)
      error("axi", $sformatf("first read after the cfg reset: %08h with response %0d, expected 64", value, response));
    if (write_response !== RESP_OKAY)
      error("axi", $sformatf("first write after the cfg reset: response %0d", write_response));
    reg_expect(REG_ID, ID_VALUE, "ID after the cfg reset");
    cycles(400);
  endtask

  // the host refuses requests and still injects and takes responses
  task automatic test_host_refuse();
    int moved_before;
    int accepted_request;
    int accepted_response;
    int taken_response;
    host_out_ready_on[0] = 1'b0;
    foreach (credit_hold[p])
      credit_hold[p] = 4'b0011;
    host_gen_two_dims = 1'b1;
    start_traffic(MIX_ANY, 0, 3.0);
    cycles(800);
    accepted_request = host_in_accepted[0];
    accepted_response = host_in_accepted[1];
    taken_response = host_out_taken[1];
    cycles(1000);
    accepted_request = host_in_accepted[0] - accepted_request;
    accepted_response = host_in_accepted[1] - accepted_response;
    taken_response = host_out_taken[1] - taken_response;
    $display("while requests were refused: %0d requests and %0d responses injected, %0d responses taken",
             accepted_request, accepted_response, taken_response);
    if (accepted_request > 4)
      error("host", "request injection never filled up, so the refusal was not tested");
    if (accepted_response < 50)
      error("host", "responses not injected while the host refused requests");
    if (taken_response < 20)
      error("host", "responses not ejected while the host refused requests");

    // request heads held in the turn buffer far past the timeout leave on the escape VN of their class
    moved_before = host_moves;
    host_out_ready_on[0] = 1'b1;
    foreach (credit_hold[p])
      credit_hold[p] = 4'b0000;
    cycles(300);
    $display("after the refusal: %0d host-bound flits ejected on the escape VN after a move", host_moves - moved_before);
    if (host_moves == moved_before)
      error("host", "no host-bound adaptive head moved to escape after waiting far past ADAPTIVE_TIMEOUT");
  endtask

  // host flits to one port with every gate closed, against the same flits sent with the ring already awake. the
  // least of nine offsets covers every phase of the transmit clock.
  task automatic wake_latency(int port);
    bit closed;
    real when_ns;
    real cold;
    real warm;
    flit_t flit;

    cold = 1.0e9;
    warm = 1.0e9;
    for (int offset = 0; offset < 9; offset++) begin
      wait_gates_closed(500, closed, when_ns);
      cycles(offset);
      flit = host_flit(port, 2'd2, 1'b0);
      host_directed[1].push_back(flit);
      wait_delivered(400);
      if (records[flit[31:0]].latency_ns < cold)
        cold = records[flit[31:0]].latency_ns;

      // the other pass keeps ring-awake high
      wait_gates_closed(500, closed, when_ns);
      for (int i = 0; i < 6; i++) begin
        host_directed[0].push_back(host_flit((port + 2) % 4, 2'd0, 1'b0));
        cycles(6);
      end
      cycles(offset);
      flit = host_flit(port, 2'd2, 1'b0);
      host_directed[1].push_back(flit);
      wait_delivered(400);
      if (records[flit[31:0]].latency_ns < warm)
        warm = records[flit[31:0]].latency_ns;
    end
    note($sformatf("%s host flit latency: %0.3f ns from closed gates, %0.3f ns with the ring awake", port_name(port),
                   cold, warm));

    // waking the ring costs 5 to 6 core cycles beyond the read, since a corrected read enters its station's
    // insertion queue three cycles after selection and then waits for ring-awake, so half a cycle more means a late
    // injection
    if (cold - warm > 6.5 * period_ns)
      error("gates", $sformatf("%s host flit from closed gates took %0.3f ns more than with the ring awake, at most %0.3f ns",
                               port_name(port), cold - warm, 6.5 * period_ns));
  endtask

  // traffic with scan_mode high and scan_en low, every domain on scan_clk. the oscillators stop low before the muxes
  // switch and start again only after, so that no domain sees a short pulse.
  task automatic scan_clocked(int length);
    int delivered_before[NUM_OUTS];

    sources_on = 1'b0;
    wait (!core_source && !cfg_source && rx_source == 4'b0 && tx_source == 4'b0);
    #1;
    scan_mode = 1'b1;
    #1;
    scan_clock_on = 1'b1;
    note("scan_mode high and scan_en low: every domain on scan_clk");
    delivered_before = delivered_count;
    start_traffic(MIX_ANY, 1, 3.0 * SCAN_PERIOD_NS);
    cycles(length);
    drain(1500);
    foreach (delivered_before[out])
      if (delivered_count[out] == delivered_before[out])
        error("delivery", $sformatf("no flit left by %s while every domain ran on scan_clk", out_name(out)));

    scan_clock_on = 1'b0;
    wait (!scan_clk);
    #1;
    scan_mode = 1'b0;
    #1;
    sources_on = 1'b1;
    note("scan_mode low: functional clocks again");
  endtask

  // partition gates against ring-awake in STATUS. a read takes three cfg_clk cycles, so each trial sends the same
  // host flit to yneg from closed gates and reads once, one cfg_clk cycle later than the trial before. a partition
  // sees ring-awake a cycle after the top and holds its gate for 8 cycles after that, so every partition gate must
  // read open for 4 cfg_clk cycles after the last read of ring-awake high.
  task automatic gate_hold();
    logic [31:0] status[16];
    bit closed;
    real when_ns;
    int last_awake;
    int rises;

    foreach (status[delay]) begin
      wait_gates_closed(500, closed, when_ns);
      @(negedge cfg_clk);
      #0.1;
      host_directed[1].push_back(host_flit(3, 2'd2, 1'b0));
      repeat (delay) @(negedge cfg_clk);
      #0.1;
      reg_read(REG_STATUS, status[delay]);
      wait_delivered(400);
    end

    last_awake = -1;
    rises = 0;
    foreach (status[delay])
      if (status[delay][8] === 1'b1) begin
        if (delay == 0 || status[delay - 1][8] !== 1'b1)
          rises += 1;
        last_awake = delay;
      end
    if (rises != 1 || last_awake + 4 >= $size(status)) begin
      error("gates", $sformatf("ring-awake not seen rising and falling once within %0d cfg_clk cycles of a host flit",
                               $size(status)));
      return;
    end
    for (int delay = last_awake + 1; delay <= last_awake + 4; delay++)
      if (status[delay][12:9] !== 4'hf)
        error("gates", $sformatf("partition gates %04b in STATUS %0d cfg_clk cycles after ring-awake last read high",
                                 status[delay][12:9], delay - last_awake));
    note($sformatf("ring-awake last read high %0d cfg_clk cycles after a host flit from closed gates", last_awake));
  endtask

  // one flit at a time once every gate is closed, then flits entering as ring-awake falls
  task automatic test_gates();
    bit closed;
    real when_ns;

    wait_gates_closed(500, closed, when_ns);
    note("gates closed: one host flit to each port");
    for (int p = 0; p < ports; p++)
      host_directed[p / 2].push_back(host_flit(p, 2'(p), 1'b0));
    wait_delivered(800);

    wait_gates_closed(500, closed, when_ns);
    note("gates closed: one turning flit into each port");
    link_directed[0].push_back(turn_flit(0, 2, 2'd1));
    link_directed[1].push_back(turn_flit(1, 3, 2'd3));
    link_directed[2].push_back(turn_flit(2, 1, 2'd0));
    link_directed[3].push_back(turn_flit(3, 0, 2'd2));
    wait_delivered(800);

    wait_gates_closed(500, closed, when_ns);
    note("gates closed: one straight and one ejecting flit into each port");
    for (int p = 0; p < ports; p++) begin
      link_directed[p].push_back(straight_flit(p, 2'(p)));
      link_directed[p].push_back(eject_flit(2'(3 - p)));
    end
    wait_delivered(800);

    wait_gates_closed(500, closed, when_ns);
    note("xneg turning flits at every offset from the last ring activity, with straight traffic on xneg");
    gen_mix[1] = MIX_STRAIGHT;
    gen_gap[1] = 3;
    gen_left[1] = -1;
    gen_on[1] = 1'b1;
    for (int gap = 0; gap < 48; gap++) begin
      link_directed[1].push_back(turn_flit(1, 2 + gap % 2, 2'(gap % 4)));
      repeat (gap + 6) rx_edge(1);
    end
    gen_on[1] = 1'b0;
    wait_delivered(2000);
    wait_gates_closed(500, closed, when_ns);

    gate_hold();
    for (int p = 0; p < ports; p++)
      wake_latency(p);

    scan_clocked(300);
  endtask

  // all four inputs turn on one VN
  task automatic test_turn_one_vn();
    int waited;
    for (int phase = 0; phase < 2; phase++) begin
      for (int p = 0; p < ports; p++) begin
        gen_mix[p] = (phase == 1 && p >= 2) ? MIX_EJECT : MIX_TURN;
        gen_vns[p] = (phase == 0) ? 4'b0001 : 4'b1000;
        gen_gap[p] = 0;
        gen_left[p] = (phase == 0) ? 150 : 100;
        gen_on[p] = 1'b1;
      end
      waited = 0;
      while ((gen_left[0] | gen_left[1] | gen_left[2] | gen_left[3]) != 0 && waited < 6000) begin
        cycles(1);
        waited += 1;
      end
      if (waited >= 6000)
        error("delivery", "inputs could not send their flits: traffic on one VN stopped");
      wait_delivered(6000);
      $display("phase %0d on vn %0d done in %0d cycles, rx_ready low so far: %0d %0d %0d %0d", phase,
               (phase == 0) ? 0 : 3, waited, ready_low_cycles[0], ready_low_cycles[1], ready_low_cycles[2],
               ready_low_cycles[3]);
    end
  endtask

  // a turning flit held at a queue head while later host-bound flits of its queue eject
  task automatic test_skip();
    flit_t head;
    head = turn_flit(0, 2, 2'd1);
    link_directed[0].push_back(head);
    for (int i = 0; i < 30; i++)
      link_directed[0].push_back(eject_flit(2'd1));
    for (int i = 0; i < 3; i++)
      link_directed[0].push_back(turn_flit(0, 2, 2'd1));
    for (int i = 0; i < 5; i++)
      link_directed[0].push_back(eject_flit(2'd1));
    cycles(700);
    $display("with the head held: %0d host-bound flits ejected, xpos upstream holds %0d credits of vn 1",
             delivered_count[OUT_HOST_REQ], up_credits[0][1]);
    if (up_credits[0][1] != 0)
      error("skip", "credits returned for entries behind a queue head that has not left");
    if (records[head[31:0]].delivered)
      error("skip", "the turning flit left without downstream credit");
    credit_hold[2] = 4'b0000;
    wait_delivered(2000);
  endtask

  // a port takes nothing from its link while an input of the other dimension turns flits into it. a flit for the
  // port leaves the turn buffer only against a staging grant, so that upstream gets back one credit for each place
  // between the turn buffer and the link: staging queue, transmit FIFO and transmit output register.
  task automatic staging_capacity(int port);
    int src;
    int credits_before;
    int returned;

    src = (port < 2) ? 2 : 0;
    credits_before = up_credits[src][0];
    tx_stall[port] = 16;
    for (int i = 0; i < 20; i++)
      link_directed[src].push_back(turn_flit(src, port, 2'd0));
    cycles(400);
    returned = up_credits[src][0] - (credits_before - 20);
    note($sformatf("%s link stopped: %0d of 20 turning flits for it left the turn buffer", port_name(port), returned));
    if (returned != STAGING_DEPTH + TX_FIFO_DEPTH + 1)
      error("staging", $sformatf("%0d turning flits for a stopped %s link left the turn buffer, expected %0d",
                                 returned, port_name(port), STAGING_DEPTH + TX_FIFO_DEPTH + 1));
    tx_stall[port] = 0;
    wait_delivered(1500);
  endtask

  // a slow xpos link with straight flits waiting in its receive FIFO and turned flits in its staging queue. none of
  // the straight flits is ring-bound, so the turn passes at every booking and the two kinds leave one by one.
  task automatic output_turns();
    flit_t flits[$];
    real left_ns[$];
    bit turned[$];
    int first;
    int last;
    int pairs;

    for (int i = 0; i < 48; i++) begin
      flits.push_back(straight_flit(0, 2'(i % 4)));
      link_directed[0].push_back(flits[i]);
    end
    for (int i = 0; i < 30; i++) begin
      flits.push_back(turn_flit(2, 0, 2'd2 * 2'(i % 2)));
      link_directed[2].push_back(flits[48 + i]);
    end
    tx_stall[0] = 12;
    wait_delivered(3000);
    tx_stall[0] = 0;

    // kinds in the order they left xpos
    foreach (flits[i]) begin
      int unsigned id;
      real at;
      int k;
      id = flits[i][31:0];
      if (!records.exists(id) || !records[id].delivered)
        return;
      at = records[id].sent_ns + records[id].latency_ns;
      k = 0;
      while (k < left_ns.size() && left_ns[k] < at)
        k += 1;
      left_ns.insert(k, at);
      turned.insert(k, i >= 48);
    end

    first = -1;
    last = -1;
    foreach (turned[k])
      if (turned[k]) begin
        if (first < 0)
          first = k;
        last = k;
      end
    pairs = 0;
    for (int k = first; k < last; k++)
      if (turned[k] == turned[k + 1])
        pairs += 1;
    note($sformatf("xpos: 30 turned flits left between positions %0d and %0d of 78", first, last));
    if (pairs != 0)
      error("staging", $sformatf("xpos: %0d times two flits of one kind left in a row while the other kind waited",
                                 pairs));
  endtask

  // diverted adaptive flits that time out, then the straight path again
  task automatic test_divert();
    flit_t moved[3];
    flit_t straight[8];
    real baseline;
    int out_expected[3];

    reg_write(REG_TIMEOUT, 32'd16);
    for (int i = 0; i < 8; i++)
      link_directed[2].push_back(straight_flit(2, 2'd2));
    wait_delivered(600);
    baseline = max_latency_ns[2];

    moved[0] = build(new_id(), 2'd0, 1'b1, 2, 1'b1, 3);
    moved[1] = build(new_id(), 2'd0, 1'b0, 0, 1'b1, 2);
    moved[2] = build(new_id(), 2'd0, 1'b1, 0, 1'b1, 1);
    out_expected = '{0, 2, 2};
    foreach (moved[i])
      link_directed[2].push_back(moved[i]);
    wait_delivered(1500);
    foreach (moved[i]) begin
      if (!records[moved[i][31:0]].delivered)
        continue;
      if (records[moved[i][31:0]].out != out_expected[i])
        error("divert", $sformatf("timed-out flit %0d left by %s, expected %s", i,
                                  out_name(records[moved[i][31:0]].out), out_name(out_expected[i])));
      if (records[moved[i][31:0]].vn_out != 2'd1)
        error("divert", $sformatf("timed-out flit %0d left on vn %0d, expected the escape vn 1", i,
                                  records[moved[i][31:0]].vn_out));
    end
    reg_expect(REG_MOVES, 32'd3, "MOVES after three timeouts");

    credit_hold[2] = 4'b0000;
    cycles(100);
    foreach (straight[i]) begin
      straight[i] = straight_flit(2, 2'd0);
      link_directed[2].push_back(straight[i]);
    end
    wait_delivered(600);
    foreach (straight[i]) begin
      if (!records[straight[i][31:0]].delivered)
        continue;
      if (records[straight[i][31:0]].latency_ns > baseline + 4.0 || records[straight[i][31:0]].vn_out != 2'd0)
        error("divert", $sformatf("ypos vn 0 flit took %0.1f ns on vn %0d where the straight path takes %0.1f ns",
                                  records[straight[i][31:0]].latency_ns, records[straight[i][31:0]].vn_out, baseline));
    end
    reg_write(REG_MOVES, 32'd0);
    reg_expect(REG_MOVES, 32'd0, "MOVES cleared by a write");
  endtask

  // straight flits and the top's allowance contest the last downstream credits of a port and vn. each round starts
  // at one phase of the core and link clocks and offers the host flits a cycle later than the round before, which
  // puts the allowance at every point of the run-down. the link sink catches a credit given twice.
  task automatic contest_last_credit(int port, logic [1:0] vn);
    for (int round = 0; round < 24; round++) begin
      at_phase(round / 12 * 4);
      credit_hold[port][vn] = 1'b1;
      for (int i = 0; i < 28; i++)
        link_directed[port].push_back(straight_flit(port, vn));
      cycles(9 + round % 12);
      repeat (2)
        host_directed[vn[1]].push_back(host_flit(port, vn, 1'b0));
      cycles(50);
      credit_hold[port][vn] = 1'b0;
      wait_delivered(2000);
    end
  endtask

  // a long timeout keeps waiting flits off the escape vn, whose credits are not withheld
  task automatic test_last_credit();
    reg_write(REG_TIMEOUT, 32'd1023);
    contest_last_credit(1, 2'd2);
    contest_last_credit(0, 2'd0);
    reg_write(REG_TIMEOUT, 32'd64);
  endtask

  // a flit that reaches the turn buffer from src and leaves by dest (4 for the host)
  function automatic flit_t fault_flit(int src, int dest, logic [1:0] vn);
    if (src == SRC_HOST && dest == 4)
      return build(new_id(), vn, random32() % 2, 0, random32() % 2, 0);
    if (src == SRC_HOST)
      return host_flit(dest, vn, 1'b0);
    return turn_flit(src, dest, vn);
  endfunction

  task automatic send_fault_flit(int src, flit_t flit);
    if (src == SRC_HOST)
      host_directed[flit[VN_HI]].push_back(flit);
    else
      link_directed[src].push_back(flit);
  endtask

  // single and double errors through the turn-buffer SRAM models
  task automatic inject(string name, int src, int dest, logic [1:0] vn, logic [255:0] data_flip, logic [27:0] side_flip,
                        bit double);
    flit_t flit;
    int unsigned id;
    int entry;
    int old_value;
    logic [31:0] value;

    flit = fault_flit(src, dest, vn);
    if (src == SRC_HOST)
      entry = 96 + host_vn_count[vn] % 32;
    else
      entry = 24 * src + ring_entries[src][vn] % 24;
    id = flit[31:0];
    if (double)
      poison_expected[id] = 1'b1;
    old_value = rtr_fault_pkg::injected;
    rtr_fault_pkg::key = id;
    rtr_fault_pkg::data_flip = data_flip;
    rtr_fault_pkg::side_flip = side_flip;
    rtr_fault_pkg::key_armed = 1'b1;
    send_fault_flit(src, flit);
    wait_delivered(800);
    rtr_fault_pkg::key_armed = 1'b0;

    if (rtr_fault_pkg::injected != old_value + 1) begin
      error("ecc", $sformatf("%s: no fault injected, the turn-buffer SRAM models do not take faults", name));
      return;
    end
    if (side_flip != '0 && rtr_fault_pkg::side_path != "")
      error("ecc", $sformatf("%s: the side word with the fault was never read", name));
    if (double) begin
      expect_uncorrectable += 1;
      expect_log_valid = 1'b1;
      expect_log_vn = vn;
      expect_log_entry = entry;
      reg_read(REG_ECC_LOG, value);
      if (value[31] !== 1'b1 || value[25:24] !== vn || int'(value[22:16]) != entry || value[9:0] == 10'd0)
        error("ecc", $sformatf("%s: ECC_LOG %08h, expected valid, vn %0d, entry %0d and a syndrome", name, value, vn,
                               entry));
    end else begin
      expect_corrected += 1;
    end
    reg_expect(REG_ECC_CORRECTED, 32'(expect_corrected), $sformatf("ECC_CORRECTED after %s", name));
    reg_expect(REG_ECC_UNCORRECTABLE, 32'(expect_uncorrectable), $sformatf("ECC_UNCORRECTABLE after %s", name));
  endtask

  typedef struct packed {
    int src;
    int dest;
    int vn;
    int data_first;
    int data_second;
    int side_first;
    int side_second;
  } fault_case_t;

  // side word bits are type 15:14, vn 13:12, xdir 11, xhops 10:6, ydir 5, yhops 4:0 and check bits 25:16.
  // a bit number of -1 flips nothing, and two flipped bits make a double error. dest 4 is the host.
  localparam fault_case_t FAULTS[24] = '{
    '{SRC_HOST, 0, 0, 100, -1, -1, -1},
    '{SRC_HOST, 1, 1, 7, -1, -1, -1},
    '{SRC_HOST, 2, 2, -1, -1, 14, -1},
    '{SRC_HOST, 3, 3, -1, -1, 12, -1},
    '{SRC_HOST, 0, 1, -1, -1, 11, -1},
    '{SRC_HOST, 1, 2, -1, -1, 8, -1},
    '{SRC_HOST, 2, 3, -1, -1, 5, -1},
    '{SRC_HOST, 3, 0, -1, -1, 2, -1},
    '{SRC_HOST, 0, 2, -1, -1, 21, -1},
    '{0, 2, 1, 255, -1, -1, -1},
    '{SRC_HOST, 0, 0, 100, 200, -1, -1},
    '{SRC_HOST, 1, 1, -1, -1, 14, 15},
    '{SRC_HOST, 2, 2, -1, -1, 12, 13},
    '{SRC_HOST, 3, 3, 50, -1, 11, -1},
    '{SRC_HOST, 0, 1, -1, -1, 6, 9},
    '{SRC_HOST, 1, 2, -1, -1, 5, 17},
    '{SRC_HOST, 2, 3, -1, -1, 0, 4},
    '{SRC_HOST, 3, 0, -1, -1, 16, 25},
    '{0, 3, 1, 40, 41, -1, -1},
    '{3, 1, 2, -1, -1, 7, 10},
    '{2, 0, 0, 33, 250, -1, -1},
    '{SRC_HOST, 4, 0, 77, 199, -1, -1},
    '{SRC_HOST, 4, 3, -1, -1, 3, 20},
    '{SRC_HOST, 4, 1, 130, -1, 15, -1}
  };

  localparam string FAULT_NAMES[24] = '{
    "single data",
    "single data in the key",
    "single type",
    "single vn",
    "single xdir",
    "single xhops",
    "single ydir",
    "single yhops",
    "single check",
    "single data, turning",
    "double data",
    "double type",
    "double vn",
    "double xdir",
    "double xhops",
    "double ydir",
    "double yhops",
    "double check",
    "double data, turning",
    "double header, turning",
    "double data, turning from ypos",
    "double data, host-bound",
    "double header and check, host-bound",
    "double data and type, host-bound"
  };

  // data bits of the single-error sweep, one set for each decoder. each set holds, with the sideband bits, every
  // value of both five-bit halves of the code's columns, so that every half-syndrome decode is used.
  localparam int SWEEP_BITS = 32;
  localparam int SWEEP_DATA[3][SWEEP_BITS] = '{
    '{12, 15, 17, 25, 29, 36, 37, 38, 43, 59, 73, 109, 111, 120, 121, 124, 127, 136, 141, 153, 156, 163, 164, 184, 197,
      206, 218, 221, 225, 232, 235, 239},
    '{1, 6, 10, 15, 16, 21, 31, 36, 37, 40, 43, 56, 86, 114, 115, 120, 121, 125, 130, 139, 140, 158, 166, 167, 171, 185,
      191, 198, 211, 219, 233, 240},
    '{2, 7, 13, 15, 19, 23, 32, 36, 37, 41, 43, 64, 66, 87, 106, 113, 120, 121, 122, 132, 133, 135, 152, 168, 169, 178,
      183, 186, 234, 237, 241, 254}
  };

  // one single error, without waiting for the flit: the next one is armed once this word has been read
  task automatic inject_single(int src, int dest, logic [1:0] vn, int position);
    flit_t flit;
    int old_value;
    int waited;

    flit = fault_flit(src, dest, vn);
    old_value = rtr_fault_pkg::injected;
    rtr_fault_pkg::key = flit[31:0];
    rtr_fault_pkg::data_flip = '0;
    rtr_fault_pkg::side_flip = '0;
    if (position < 256)
      rtr_fault_pkg::data_flip[position] = 1'b1;
    else
      rtr_fault_pkg::side_flip[position - 256] = 1'b1;
    rtr_fault_pkg::key_armed = 1'b1;
    send_fault_flit(src, flit);
    waited = 0;
    while ((rtr_fault_pkg::injected == old_value || rtr_fault_pkg::side_path != "") && waited < 600) begin
      cycles(1);
      waited += 1;
    end
    rtr_fault_pkg::key_armed = 1'b0;
    if (rtr_fault_pkg::injected != old_value + 1)
      error("ecc", $sformatf("single error at bit %0d from %s to %s: no fault injected", position, src_name(src),
                             out_name(dest < 4 ? dest : OUT_HOST_REQ + vn[1])));
    else if (rtr_fault_pkg::side_path != "")
      error("ecc", $sformatf("single error at bit %0d from %s to %s: word never read", position, src_name(src),
                             out_name(dest < 4 ? dest : OUT_HOST_REQ + vn[1])));
    else
      expect_corrected += 1;
  endtask

  // single errors in data, sideband and check bits through the decoder of one consumer: 0 injects toward ypos and
  // yneg, 1 toward xpos and xneg, 2 ejects to the host
  task automatic sweep_consumer(int consumer);
    int positions[$];
    int src;
    int dest;
    logic [1:0] vn;

    foreach (SWEEP_DATA[consumer][i])
      positions.push_back(SWEEP_DATA[consumer][i]);
    for (int b = 256; b < 282; b++)
      positions.push_back(b);
    foreach (positions[i]) begin
      vn = 2'(i % 4);
      case (consumer)
        0: begin
          dest = 2 + (i / 2) % 2;
          src = (i % 2 == 0) ? SRC_HOST : (i / 4) % 2;
        end
        1: begin
          dest = (i / 2) % 2;
          src = (i % 2 == 0) ? SRC_HOST : 2 + (i / 4) % 2;
          if (src != SRC_HOST)
            vn[0] = 1'b0;
        end
        default: begin
          dest = 4;
          src = SRC_HOST;
        end
      endcase
      inject_single(src, dest, vn, positions[i]);
    end
    wait_delivered(1000);
    reg_expect(REG_ECC_CORRECTED, 32'(expect_corrected), $sformatf("ECC_CORRECTED after the sweep of decoder %0d",
                                                                    consumer));
    reg_expect(REG_ECC_UNCORRECTABLE, 32'(expect_uncorrectable), $sformatf("ECC_UNCORRECTABLE after the sweep of decoder %0d",
                                                                            consumer));
  endtask

  task automatic test_ecc();
    int flipped;
    int bits[4];
    logic [255:0] data_flip;
    logic [27:0] side_flip;

    for (int i = 0; i < 24; i++) begin
      data_flip = '0;
      side_flip = '0;
      flipped = 0;
      bits = '{FAULTS[i].data_first, FAULTS[i].data_second, FAULTS[i].side_first, FAULTS[i].side_second};
      for (int k = 0; k < 4; k++) begin
        if (bits[k] >= 0 && k < 2)
          data_flip[bits[k]] = 1'b1;
        if (bits[k] >= 0 && k >= 2)
          side_flip[bits[k]] = 1'b1;
        if (bits[k] >= 0)
          flipped += 1;
      end
      inject(FAULT_NAMES[i], FAULTS[i].src, FAULTS[i].dest, 2'(FAULTS[i].vn), data_flip, side_flip, flipped == 2);
    end
    for (int consumer = 0; consumer < 3; consumer++)
      sweep_consumer(consumer);

    reg_expect(REG_PARITY_ERRORS, 32'd0, "PARITY_ERRORS after SRAM faults");
    $display("%0d single and %0d double errors injected, %0d flits poisoned", expect_corrected, expect_uncorrectable,
             poisoned_count);
    if (poisoned_count != expect_uncorrectable)
      error("ecc", $sformatf("%0d flits arrived poisoned for %0d double errors", poisoned_count, expect_uncorrectable));
    reg_write(REG_ECC_CORRECTED, 32'd0);
    reg_write(REG_ECC_UNCORRECTABLE, 32'd0);
    reg_write(REG_ECC_LOG, 32'd0);
    reg_expect(REG_ECC_CORRECTED, 32'd0, "ECC_CORRECTED cleared by a write");
    reg_expect(REG_ECC_UNCORRECTABLE, 32'd0, "ECC_UNCORRECTABLE cleared by a write");
    reg_expect(REG_ECC_LOG, 32'd0, "ECC_LOG cleared by a write");
  endtask

  // every VN of every port without downstream credits for a while, then slow downstreams, a slow ypos link and
  // rounds in which xneg runs out of vn 2 credits
  task automatic test_starve();
    reg_write(REG_TIMEOUT, 32'd16);
    for (int v = 0; v < 4; v++) begin
      note($sformatf("downstream credits of vn %0d withheld at every port", v));
      foreach (credit_hold[p])
        credit_hold[p] = 4'(1 << v);
      start_traffic(MIX_ANY, 0, 3.0);
      cycles(450);
      foreach (credit_hold[p])
        credit_hold[p] = 4'b0000;
      cycles(200);
    end

    note("slow downstream consumers, ypos slower still");
    foreach (consume_min[p]) begin
      consume_min[p] = 12;
      consume_spread[p] = 24;
    end
    tx_stall[2] = 10;
    cycles(500);
    foreach (consume_min[p]) begin
      consume_min[p] = 2;
      consume_spread[p] = 6;
    end

    note("slow ypos link with turning traffic from both x inputs");
    tx_stall[2] = 12;
    gen_mix[0] = MIX_TURN;
    gen_mix[1] = MIX_TURN;
    cycles(700);
    stop_traffic();
    tx_stall[2] = 0;
    wait_delivered(4000);

    // the straight path takes the last xneg credits of each round while the top spends xneg allowances
    note("rounds of xneg vn 2 flits without credit returns, with turns and host flits into xneg on vn 2");
    for (int round = 0; round < 16; round++) begin
      credit_hold[1] = 4'b0100;
      for (int i = 0; i < 6; i++) begin
        link_directed[2].push_back(turn_flit(2, 1, 2'd2));
        link_directed[3].push_back(turn_flit(3, 1, 2'd2));
        host_directed[1].push_back(host_flit(1, 2'd2, 1'b0));
      end
      cycles(round % 8);
      for (int i = 0; i < 24 + round % 3; i++)
        link_directed[1].push_back(straight_flit(1, 2'd2));
      cycles(60 - round % 8);
      credit_hold[1] = 4'b0000;
      wait_delivered(400);
      cycles(10);
    end

    // each input and the host had adaptive flits held well past the timeout
    for (int src = 0; src < NUM_SRCS; src++) begin
      $display("moves from %s: vn 0 %0d, vn 2 %0d", src_name(src), moves_from[src][0], moves_from[src][2]);
      for (int v = 0; v < 4; v += 2)
        if (moves_from[src][v] == 0)
          error("divert", $sformatf("no flit of vn %0d from %s moved to escape while vn %0d had no credits", v,
                                    src_name(src), v));
    end
  endtask

  // ring stations of the top

  // a ring revolution: three top stations on each lane and an outbound and an inbound station in each partition
  localparam int REVOLUTION = 6 + 2 * 4;
  localparam int STAGING_PLACES = STAGING_DEPTH + TX_FIFO_DEPTH + 1;
  localparam int BURST = 6;

  function automatic int returns_from(bit [3:0] srcs, bit [3:0] vns);
    int total;
    total = 0;
    for (int p = 0; p < ports; p++)
      for (int v = 0; v < 4; v++)
        if (srcs[p] && vns[v])
          total += credit_returns[p][v];
    return total;
  endfunction

  function automatic int delivered_between(bit [3:0] srcs, int out);
    int total;
    total = 0;
    for (int p = 0; p < ports; p++)
      if (srcs[p])
        total += delivered_from[p][out];
    return total;
  endfunction

  function automatic bit arrived(flit_t flit);
    return records.exists(flit[31:0]) && records[flit[31:0]].delivered;
  endfunction

  task automatic wait_arrived(flit_t flit, int limit);
    int waited;
    waited = 0;
    while (!arrived(flit) && waited < limit) begin
      cycles(1);
      waited += 1;
    end
  endtask

  // the flits of a retry burst that were sent, all delivered
  task automatic wait_burst(flit_t flits[2][BURST], int counts[2], int limit);
    int waited;
    bit done;
    waited = 0;
    do begin
      done = 1'b1;
      for (int side = 0; side < 2; side++)
        for (int i = 0; i < counts[side]; i++)
          if (!arrived(flits[side][i]))
            done = 1'b0;
      if (!done) begin
        cycles(1);
        waited += 1;
      end
    end while (!done && waited < limit);
    if (!done)
      error("delivery", $sformatf("vn 0 flits of a burst not delivered within %0d cycles", limit));
  endtask

  // response flits from xpos meet the host station of lane 0 before their own station, and request flits from ypos
  // that of lane 1, so both eject directly there. each queue head turns and has no downstream credit, so the
  // ejected entries behind it stay skipped. the upstream spends its 24 credits on the head and 23 host-bound flits
  // and must get none back until the head leaves, so the 25th flit waits at the upstream. the host takes every flit
  // at once and no other claim is made on either class, so each of the 23 fits its queue and must be ejected.
  task automatic test_skip_host();
    int src[2];
    logic [1:0] vn[2];
    flit_t head[2];
    flit_t last[2];
    flit_t flit;
    int unsigned behind[2][$];
    int returns_before[2];
    bit returned[2];
    bit sent_early[2];
    int ejected;
    int waited;
    real released_ns;

    src = '{0, 2};
    vn = '{2'd3, 2'd0};
    reg_write(REG_TIMEOUT, 32'd1023);
    for (int side = 0; side < 2; side++) begin
      returns_before[side] = credit_returns[src[side]][vn[side]];
      returned[side] = 1'b0;
      sent_early[side] = 1'b0;
      head[side] = turn_flit(src[side], (side == 0) ? 2 : 0, vn[side]);
      link_directed[src[side]].push_back(head[side]);
      for (int i = 0; i < LINK_CREDITS - 1; i++) begin
        flit = eject_flit(vn[side]);
        behind[side].push_back(flit[31:0]);
        link_directed[src[side]].push_back(flit);
      end
      last[side] = eject_flit(vn[side]);
      link_directed[src[side]].push_back(last[side]);
      for (int i = 0; i < 3; i++)
        link_directed[src[side]].push_back(eject_flit(vn[side]));
      link_directed[src[side]].push_back(turn_flit(src[side], (side == 0) ? 3 : 1, vn[side]));
    end

    waited = 0;
    while ((link_directed[0].size() > 5 || link_directed[2].size() > 5) && waited < 600) begin
      cycles(1);
      waited += 1;
    end
    if (waited >= 600)
      error("skip", "the upstreams could not spend their 24 credits");

    // the heads stay put, and no credit comes back for the entries behind them
    for (int i = 0; i < 500; i++) begin
      cycles(1);
      for (int side = 0; side < 2; side++) begin
        if (credit_returns[src[side]][vn[side]] != returns_before[side])
          returned[side] = 1'b1;
        if (records.exists(last[side][31:0]))
          sent_early[side] = 1'b1;
      end
    end
    for (int side = 0; side < 2; side++) begin
      ejected = 0;
      foreach (behind[side][i])
        if (records[behind[side][i]].delivered)
          ejected += 1;
      note($sformatf("%s vn %0d: %0d of %0d host-bound flits behind the held head ejected, %0d credits returned",
                     port_name(src[side]), vn[side], ejected, LINK_CREDITS - 1,
                     credit_returns[src[side]][vn[side]] - returns_before[side]));
      if (ejected != LINK_CREDITS - 1)
        error("direct", $sformatf("%s vn %0d: only %0d of %0d host-bound flits behind a held head were ejected directly",
                                  port_name(src[side]), vn[side], ejected, LINK_CREDITS - 1));
      if (returned[side])
        error("skip", $sformatf("%s vn %0d: credit returned for a skipped entry behind a queue head that has not left",
                                port_name(src[side]), vn[side]));
      if (sent_early[side])
        error("skip", $sformatf("%s vn %0d: the 25th flit was sent while the queue head was held",
                                port_name(src[side]), vn[side]));
      if (arrived(head[side]))
        error("skip", $sformatf("%s vn %0d: the turning head left without downstream credit", port_name(src[side]),
                                vn[side]));
    end

    released_ns = $realtime;
    credit_hold[0] = 4'b0000;
    credit_hold[2] = 4'b0000;
    wait_delivered(2000);
    for (int side = 0; side < 2; side++)
      if (arrived(last[side]) && records[last[side][31:0]].sent_ns < released_ns)
        error("skip", $sformatf("%s vn %0d: the 25th flit was sent before the head was released", port_name(src[side]),
                                vn[side]));
  endtask

  // both columns have heads for ypos on lane 0 (vn 0 and vn 2, from xpos and xneg) while ypos takes nothing. the
  // turn buffer lets exactly one flit go for each place between it and the link (staging queue, transmit FIFO and
  // transmit output register), so the upstreams get exactly that many credits back. then ypos takes a flit now and
  // then, and each grant that comes back is wanted by both columns. the flits that left the turn buffer and have
  // not reached the link never exceed those places.
  task automatic test_grant_share();
    int returns_before;
    int delivered_before;
    int in_flight;
    int worst;
    int sent;

    reg_write(REG_TIMEOUT, 32'd1023);
    returns_before = returns_from(4'b0011, 4'b0101);
    delivered_before = delivered_between(4'b0011, 2);
    tx_stall[2] = 16;
    for (int i = 0; i < 12; i++) begin
      link_directed[0].push_back(turn_flit(0, 2, 2'd2 * 2'(i % 2)));
      link_directed[1].push_back(turn_flit(1, 2, 2'd2 * 2'((i + 1) % 2)));
    end
    cycles(400);
    in_flight = returns_from(4'b0011, 4'b0101) - returns_before;
    note($sformatf("ypos stopped: %0d of 24 turning flits for it left the turn buffer", in_flight));
    if (in_flight != STAGING_PLACES)
      error("staging", $sformatf("ypos stopped: %0d turning flits left the turn buffer, expected %0d", in_flight,
                                 STAGING_PLACES));

    tx_stall[2] = 15;
    worst = 0;
    sent = 0;
    for (int cycle = 0; cycle < 900; cycle++) begin
      if (cycle % 3 == 0 && sent < 48) begin
        link_directed[sent % 2].push_back(turn_flit(sent % 2, 2, 2'd2 * 2'((sent / 2) % 2)));
        sent += 1;
      end
      if (cycle % 20 == 0 && cycle < 600)
        host_directed[(cycle / 20) % 2].push_back(host_flit(2, 2'd2 * 2'((cycle / 20) % 2), 1'b0));
      cycles(1);
      in_flight = returns_from(4'b0011, 4'b0101) - returns_before - (delivered_between(4'b0011, 2) - delivered_before);
      if (in_flight > worst)
        worst = in_flight;
    end
    note($sformatf("slow ypos: at most %0d turning flits between the turn buffer and the link, %0d delivered", worst,
                   delivered_between(4'b0011, 2) - delivered_before));
    if (worst > STAGING_PLACES)
      error("staging", $sformatf("slow ypos: %0d turning flits between the turn buffer and the link, at most %0d places",
                                 worst, STAGING_PLACES));
    tx_stall[2] = 0;
    wait_delivered(3000);
  endtask

  // three claims on the request queue meet in one cycle only while it has three free entries and no earlier flit of
  // the claiming inputs waits in the turn buffer. so the run starts with light request traffic from every input and
  // host flits to the host on the request class, with every request taken. then every input ejects on every vn, and
  // the host refuses requests for long stretches, takes them all for a while, and then takes them in short bursts. a
  // response inside the slice must leave within two revolutions, a read, a full insertion queue and the receive
  // FIFO's crossing (40 cycles) of the last response taken.
  localparam int RESPONSE_GAP = 2 * REVOLUTION + 4 + 4 + 4;

  task automatic host_to_host(int cycle, int interval);
    if (cycle % interval == 0 && host_directed[0].size() < 2)
      host_directed[0].push_back(build(new_id(), 2'(random_below(2)), random32() % 2, 0, random32() % 2, 0));
    if (cycle % interval == interval / 2 && host_directed[1].size() < 2)
      host_directed[1].push_back(build(new_id(), 2'd2 + 2'(random_below(2)), random32() % 2, 0, random32() % 2, 0));
  endtask

  // cycles of host traffic, with the longest wait for a response while one is inside
  task automatic host_cycles(int count, int interval, output int longest);
    int quiet;
    int last_count;
    quiet = 0;
    longest = 0;
    last_count = delivered_count[OUT_HOST_RSP];
    for (int cycle = 0; cycle < count; cycle++) begin
      host_to_host(cycle, interval);
      cycles(1);
      if (delivered_count[OUT_HOST_RSP] != last_count || inside_to[OUT_HOST_RSP] == 0)
        quiet = 0;
      else
        quiet += 1;
      last_count = delivered_count[OUT_HOST_RSP];
      if (quiet > longest)
        longest = quiet;
    end
  endtask

  task automatic test_host_claims();
    int length;
    int longest;
    int worst;
    int taken;
    int requests;

    for (int p = 0; p < ports; p++) begin
      gen_mix[p] = MIX_EJECT;
      gen_vns[p] = 4'b0011;
      gen_gap[p] = 12;
      gen_left[p] = -1;
      gen_on[p] = 1'b1;
    end
    host_cycles(1500, 8, worst);
    note($sformatf("light request traffic: %0d requests taken", delivered_count[OUT_HOST_REQ]));

    for (int p = 0; p < ports; p++) begin
      gen_vns[p] = 4'hf;
      gen_gap[p] = 4;
    end
    for (int round = 0; round < 3; round++) begin
      host_out_ready_on[0] = 1'b0;
      length = 150 + random_below(150);
      taken = delivered_count[OUT_HOST_RSP];
      host_cycles(length, 8, longest);
      note($sformatf("requests refused for %0d cycles: %0d responses taken, longest wait %0d cycles", length,
                     delivered_count[OUT_HOST_RSP] - taken, longest));
      if (longest > worst)
        worst = longest;

      host_out_ready_on[0] = 1'b1;
      requests = delivered_count[OUT_HOST_REQ];
      host_cycles(150, 8, longest);
      if (longest > worst)
        worst = longest;
      if (delivered_count[OUT_HOST_REQ] == requests)
        error("host", "no request taken in 150 cycles of host_out_req_ready high");

      requests = delivered_count[OUT_HOST_REQ];
      for (int burst = 0; burst < 30; burst++) begin
        host_out_ready_on[0] = 1'b0;
        host_cycles(1 + random_below(8), 8, longest);
        if (longest > worst)
          worst = longest;
        host_out_ready_on[0] = 1'b1;
        host_cycles(1 + random_below(8), 8, longest);
        if (longest > worst)
          worst = longest;
      end
      note($sformatf("requests taken in short bursts: %0d", delivered_count[OUT_HOST_REQ] - requests));
    end
    if (worst > RESPONSE_GAP)
      error("host", $sformatf("no response left for %0d cycles while one was inside, at most %0d", worst, RESPONSE_GAP));
    stop_traffic();
    host_out_ready_on[0] = 1'b1;
  endtask

  // xpos and xneg send vn 2 flits at line rate that pass the request station of lane 0: first flits that turn toward
  // yneg, then flits that eject at the host station. host flits on vn 0 for ypos wait at the request station for an
  // empty slot. its head raises its hold after 4 cycles, the hold reaches both partitions that feed the lane a
  // register later, and the first slot that they leave empty arrives after the two slots already past xneg's inbound
  // station. the response station may hold the request station meanwhile and take up to three empty slots first,
  // since its hold falls a register after its own insertion. so a flit waits at most 10 cycles more than on an idle
  // lane, and the bound allows 2 more for the phase of the ypos link clock, which the unloaded flits may not have met
  // at its worst.
  localparam int STARVE_BOUND = 4 + 1 + 2 + 3 + 2;

  task automatic starve_phase(string what, real unloaded);
    flit_t flit;
    real loaded;
    int low_before;

    low_before = ready_low_cycles[0] + ready_low_cycles[1];
    cycles(300);
    loaded = 0.0;
    for (int i = 0; i < 16; i++) begin
      flit = host_flit(2, 2'd0, 1'b0);
      host_directed[0].push_back(flit);
      wait_arrived(flit, 600);
      if (!arrived(flit)) begin
        error("station", $sformatf("%s: a vn 0 flit for ypos did not leave within 600 cycles", what));
        return;
      end
      if (records[flit[31:0]].latency_ns > loaded)
        loaded = records[flit[31:0]].latency_ns;
      cycles(7 + i % 5);
    end
    note($sformatf("%s: vn 0 host flits to ypos took %0.3f ns at most, %0.1f cycles more than with lane 0 idle", what,
                   loaded, (loaded - unloaded) / period_ns));
    if (ready_low_cycles[0] + ready_low_cycles[1] == low_before)
      error("station", $sformatf("%s: the through traffic never filled lane 0 (rx_ready of xpos and xneg stayed high)",
                                 what));
    if (loaded - unloaded > STARVE_BOUND * period_ns)
      error("station", $sformatf("%s: a vn 0 flit waited %0.1f cycles more with lane 0 full, at most %0d", what,
                                 (loaded - unloaded) / period_ns, STARVE_BOUND));
  endtask

  task automatic test_station_starve();
    flit_t flit;
    real unloaded;

    // host flits from the response column to xneg keep ring-awake high without touching lane 0
    host_gen_vns = 4'b1000;
    host_gen_ports = 4'b0010;
    host_gen_interval_ns = 4.0 * period_ns;
    host_gen_on = 1'b1;
    cycles(100);

    unloaded = 0.0;
    for (int i = 0; i < 9; i++) begin
      flit = host_flit(2, 2'd0, 1'b0);
      host_directed[0].push_back(flit);
      wait_arrived(flit, 400);
      if (arrived(flit) && records[flit[31:0]].latency_ns > unloaded)
        unloaded = records[flit[31:0]].latency_ns;
      cycles(3 + i);
    end
    note($sformatf("vn 0 host flits to ypos took %0.3f ns at most with lane 0 idle", unloaded));

    for (int p = 0; p < 2; p++) begin
      gen_mix[p] = MIX_TURN;
      gen_vns[p] = 4'b0100;
      gen_turn_to[p] = 3;
      gen_gap[p] = 0;
      gen_left[p] = -1;
      gen_on[p] = 1'b1;
    end
    starve_phase("vn 2 turning toward yneg", unloaded);

    for (int p = 0; p < 2; p++) begin
      gen_mix[p] = MIX_EJECT;
      gen_vns[p] = 4'b1100;
    end
    starve_phase("vn 2 and 3 ejecting", unloaded);
    stop_traffic();
    foreach (gen_turn_to[p])
      gen_turn_to[p] = -1;
  endtask

  // vn 0 flits turn from xpos (lane 0) and ypos (lane 1) at once, so the two request stations compete for the write
  // port of vn 0. a flit refused there goes round with the retry mark and is written within two revolutions. first
  // single flits from each side at every offset within a revolution, each allowed two revolutions and three cycles
  // (a read of the other flit and its slot passing the inbound station twice) more than the same flit alone. then
  // bursts of BURST flits from both sides at line rate, each flit allowed two revolutions more than the flit in the
  // same place of a burst from its side alone, and four cycles for each flit of the other burst, which can take the
  // write port and the read port once and pass the inbound station twice.
  task automatic retry_burst(int xpos_count, int ypos_count, int offset, output flit_t flits[2][BURST]);
    for (int i = 0; i < BURST; i++) begin
      flits[0][i] = turn_flit(0, 2 + i % 2, 2'd0);
      flits[1][i] = turn_flit(2, i % 2, 2'd0);
    end
    for (int i = 0; i < ypos_count; i++)
      link_directed[2].push_back(flits[1][i]);
    cycles(offset);
    for (int i = 0; i < xpos_count; i++)
      link_directed[0].push_back(flits[0][i]);
    wait_burst(flits, '{xpos_count, ypos_count}, 800);
  endtask

  task automatic test_write_retry();
    flit_t flits[2][BURST];
    real alone[2][BURST];
    real latency;
    real allowed;
    real excess[2];
    int worst_offset[2];

    host_gen_vns = 4'b1000;
    host_gen_ports = 4'b0010;
    host_gen_interval_ns = 4.0 * period_ns;
    host_gen_on = 1'b1;
    cycles(100);

    // each side alone
    foreach (alone[side, i])
      alone[side][i] = 0.0;
    for (int trial = 0; trial < 4; trial++)
      for (int side = 0; side < 2; side++) begin
        retry_burst(side == 0 ? BURST : 0, side == 1 ? BURST : 0, trial, flits);
        cycles(3 * trial);
        for (int i = 0; i < BURST; i++)
          if (arrived(flits[side][i]) && records[flits[side][i][31:0]].latency_ns > alone[side][i])
            alone[side][i] = records[flits[side][i][31:0]].latency_ns;
      end
    note($sformatf("vn 0 bursts alone: first flit %0.3f ns from xpos and %0.3f ns from ypos, last %0.3f and %0.3f ns",
                   alone[0][0], alone[1][0], alone[0][BURST - 1], alone[1][BURST - 1]));

    // single flits, xpos up to a revolution before or after ypos
    excess = '{-1.0e9, -1.0e9};
    for (int offset = -REVOLUTION; offset <= REVOLUTION; offset++) begin
      for (int i = 0; i < BURST; i++) begin
        flits[0][i] = turn_flit(0, 2 + (offset & 1), 2'd0);
        flits[1][i] = turn_flit(2, offset & 1, 2'd0);
      end
      if (offset < 0) begin
        link_directed[0].push_back(flits[0][0]);
        cycles(-offset);
        link_directed[2].push_back(flits[1][0]);
      end else begin
        link_directed[2].push_back(flits[1][0]);
        cycles(offset);
        link_directed[0].push_back(flits[0][0]);
      end
      wait_burst(flits, '{1, 1}, 600);
      for (int side = 0; side < 2; side++)
        if (arrived(flits[side][0])) begin
          latency = records[flits[side][0][31:0]].latency_ns - alone[side][0];
          if (latency > excess[side]) begin
            excess[side] = latency;
            worst_offset[side] = offset;
          end
        end
    end
    allowed = (2 * REVOLUTION + 3) * period_ns;
    for (int side = 0; side < 2; side++) begin
      note($sformatf("single vn 0 flits from %s: at most %0.1f cycles more than alone (offset %0d)",
                     port_name(2 * side), excess[side] / period_ns, worst_offset[side]));
      if (excess[side] > allowed)
        error("retry", $sformatf("a single vn 0 flit from %s took %0.1f cycles more than alone, at most %0d",
                                 port_name(2 * side), excess[side] / period_ns, 2 * REVOLUTION + 3));
    end

    // bursts from both sides at line rate
    excess = '{-1.0e9, -1.0e9};
    for (int offset = 0; offset < 10; offset++) begin
      retry_burst(BURST, BURST, offset, flits);
      cycles(offset);
      for (int side = 0; side < 2; side++)
        for (int i = 0; i < BURST; i++)
          if (arrived(flits[side][i])) begin
            latency = records[flits[side][i][31:0]].latency_ns - alone[side][i];
            if (latency > excess[side]) begin
              excess[side] = latency;
              worst_offset[side] = offset;
            end
          end
    end
    allowed = (2 * REVOLUTION + 4 * BURST) * period_ns;
    for (int side = 0; side < 2; side++) begin
      note($sformatf("vn 0 bursts from both sides: a flit from %s took at most %0.1f cycles more than alone (offset %0d)",
                     port_name(2 * side), excess[side] / period_ns, worst_offset[side]));
      if (excess[side] > allowed)
        error("retry", $sformatf("a vn 0 flit of a burst from %s took %0.1f cycles more than alone, at most %0d",
                                 port_name(2 * side), excess[side] / period_ns, 2 * REVOLUTION + 4 * BURST));
    end
    host_gen_on = 1'b0;
  endtask

  // xpos takes nothing while ypos and yneg turn vn 0 and vn 2 flits into it. exactly one flit leaves the turn buffer
  // for each place between it and the link, and no more while straight flits, host flits and more turning flits wait
  // for xpos too. then xpos takes flits again, and stops and goes in rounds with all three kinds arriving.
  task automatic test_grant_return();
    int returns_before;
    int delivered_before;
    int in_flight;
    int worst;
    int taken_before;
    int waited;

    reg_write(REG_TIMEOUT, 32'd1023);
    returns_before = returns_from(4'b1100, 4'b0101);
    delivered_before = delivered_between(4'b1100, 0);
    taken_before = delivered_count[0];
    tx_stall[0] = 16;
    for (int i = 0; i < 12; i++) begin
      link_directed[2].push_back(turn_flit(2, 0, 2'd2 * 2'(i % 2)));
      link_directed[3].push_back(turn_flit(3, 0, 2'd2 * 2'((i + 1) % 2)));
    end
    cycles(400);
    in_flight = returns_from(4'b1100, 4'b0101) - returns_before;
    note($sformatf("xpos stopped: %0d of 24 turning flits for it left the turn buffer", in_flight));
    if (in_flight != STAGING_PLACES)
      error("staging", $sformatf("xpos stopped: %0d turning flits left the turn buffer, expected %0d", in_flight,
                                 STAGING_PLACES));

    for (int i = 0; i < 6; i++) begin
      link_directed[0].push_back(straight_flit(0, 2'(i % 4)));
      host_directed[i % 2].push_back(host_flit(0, 2'(2 * (i % 2) + (i / 2) % 2), 1'b0));
      link_directed[2].push_back(turn_flit(2, 0, 2'd2 * 2'(i % 2)));
      link_directed[3].push_back(turn_flit(3, 0, 2'd2 * 2'((i + 1) % 2)));
    end
    cycles(300);
    in_flight = returns_from(4'b1100, 4'b0101) - returns_before;
    if (in_flight != STAGING_PLACES || delivered_count[0] != taken_before)
      error("staging", $sformatf("xpos stopped with more flits waiting: %0d turning flits left the turn buffer and %0d flits the slice, expected %0d and 0",
                                 in_flight, delivered_count[0] - taken_before, STAGING_PLACES));

    tx_stall[0] = 0;
    waited = 0;
    while (delivered_count[0] == taken_before && waited < 20) begin
      cycles(1);
      waited += 1;
    end
    if (delivered_count[0] == taken_before)
      error("staging", "xpos took no flit within 20 cycles of tx_ready returning");
    wait_delivered(1500);

    // rounds of stop and go with every kind arriving
    worst = 0;
    for (int round = 0; round < 4; round++) begin
      tx_stall[0] = 16;
      for (int cycle = 0; cycle < 260; cycle++) begin
        if (cycle == 200) begin
          tx_stall[0] = 0;
          taken_before = delivered_count[0];
        end
        if (cycle == 220 && delivered_count[0] == taken_before)
          error("staging", $sformatf("round %0d: xpos took no flit within 20 cycles of tx_ready returning", round));
        if (cycle % 6 == 0)
          link_directed[2 + (cycle / 6) % 2].push_back(turn_flit(2 + (cycle / 6) % 2, 0, 2'd2 * 2'((cycle / 12) % 2)));
        if (cycle % 16 == 0)
          host_directed[(cycle / 16) % 2].push_back(host_flit(0, 2'd2 * 2'((cycle / 16) % 2), 1'b0));
        if (cycle % 10 == 0)
          link_directed[0].push_back(straight_flit(0, 2'((cycle / 10) % 4)));
        cycles(1);
        in_flight = returns_from(4'b1100, 4'b0101) - returns_before - (delivered_between(4'b1100, 0) - delivered_before);
        if (in_flight > worst)
          worst = in_flight;
      end
    end
    note($sformatf("stop and go: at most %0d turning flits between the turn buffer and the xpos link", worst));
    if (worst > STAGING_PLACES)
      error("staging", $sformatf("stop and go: %0d turning flits between the turn buffer and the xpos link, at most %0d",
                                 worst, STAGING_PLACES));
    tx_stall[0] = 0;
  endtask

  // single flits on an idle slice, each against a bound summed from its stages. host flits on the other lane keep
  // ring-awake high, so that no insertion waits for it: while the x inputs are measured, vn 3 flits for xneg run on
  // lane 1, and while the y inputs are measured, vn 1 flits for yneg run on lane 0. each kind is sent at every
  // phase of the core clock against the link clocks, nine core cycles being eight link cycles.
  localparam real LINK_PERIOD_NS = 1.0;
  localparam int PHASES = 9;

  // core cycles once the first flop of the receive synchronizer has taken the write pointer
  localparam int RX_SECOND_FLOP = 1;
  localparam int RX_HEAD = 1;
  localparam int ROUTE = 1;
  localparam int INSERT_QUEUE = 1;
  localparam int INBOUND = 1;
  localparam int INGRESS = RX_SECOND_FLOP + RX_HEAD + ROUTE + INSERT_QUEUE + INBOUND;

  // host-bound: the station that decides the flit, then the ejection ring and the head register on the pins
  localparam int DECIDE = 1;
  localparam int EJECT_RING = 1;
  localparam int EJECT_HEAD = 1;
  localparam int HOST_CYCLES = INGRESS + DECIDE + EJECT_RING + EJECT_HEAD;

  // turning: four ring registers from a near inbound station to a near outbound station (r0, h0, s0 and ypos
  // outbound from xpos, s1, h1, r1 and xpos outbound from ypos), of which the writing station's own register
  // becomes eight in the turn buffer (write register, SRAM write, candidate, offer, and the four cycles of the read,
  // the last of which loads that station's slot). then the booking, the output register and the FIFO write.
  localparam int RING_TO_OUTBOUND = 4;
  localparam int TURN_DETOUR = 8 - 1;
  localparam int BOOKING = 1;
  localparam int OUTPUT_REGISTER = 1;
  localparam int TX_WRITE = 1;
  localparam int TURN_CYCLES = INGRESS + RING_TO_OUTBOUND + TURN_DETOUR + BOOKING + OUTPUT_REGISTER + TX_WRITE;

  // link cycles once the first flop of the transmit synchronizer has taken the write pointer
  localparam int TX_SECOND_FLOP = 1;
  localparam int TX_OUTPUT = 1;

  // a turning flit that the first station of its class does not write goes on to the class's station on the other
  // lane, five ring registers on at the least (from r1 past xpos and xneg to r0, or from s0 past ypos and yneg to
  // s1). a host-bound flit that takes the turn buffer instead of the ejection ring spends at least the detour.
  localparam int LATE_WRITE = 5;

  // the bench drives a link on its falling edge and samples an output on the falling edge of that output's clock.
  // the margin is one cycle of the receiving clock at each crossing, because the write pointer can change just
  // after an edge of the synchronizer's clock and is then taken a whole cycle later. the end partitions (xneg and
  // yneg) add a ring register for their inbound station as a source and for their outbound station as a turning
  // flit's output.
  function automatic real lone_bound(bit turning, int src, int dest);
    real core;
    real link;
    int far;
    far = src % 2 + (turning ? dest % 2 : 0);

    // launch, and the receive crossing's margin
    link = 0.5;
    core = 1.0;

    // stages, the sampling edge, and for a link output the transmit crossing's margin
    if (turning) begin
      core += TURN_CYCLES + far;
      link += TX_SECOND_FLOP + TX_OUTPUT + 0.5 + 1.0;
    end else begin
      core += HOST_CYCLES + far + 0.5;
    end
    return core * period_ns + link * LINK_PERIOD_NS;
  endfunction

  // the least latency of the slower path, with both crossings at their best phase
  function automatic real lone_late(bit turning, int src, int dest);
    real least;
    least = lone_bound(turning, src, dest) - period_ns - (turning ? LINK_PERIOD_NS : 0.0);
    return least + (turning ? LATE_WRITE : TURN_DETOUR) * period_ns;
  endfunction

  task automatic at_phase(int phase);
    while (int'($realtime / period_ns) % PHASES != phase)
      cycles(1);
  endtask

  // kinds per input: host-bound of each class, then vn 0 and vn 2 turning to each output of the other dimension
  localparam int LONE_KINDS = 6;

  task automatic lone_input(int src, ref real least[4][LONE_KINDS], ref real most[4][LONE_KINDS]);
    flit_t flit;
    bit turning;
    int dest;
    real latency;
    real bound;
    string what;

    for (int kind = 0; kind < LONE_KINDS; kind++) begin
      turning = kind >= 2;
      dest = turning ? (src < 2 ? 2 : 0) + kind % 2 : 4 + kind;
      bound = lone_bound(turning, src, dest);
      if (bound >= lone_late(turning, src, dest))
        error("latency", $sformatf("bound %0.3f ns from %s does not lie below the slower path's %0.3f ns", bound,
                                   port_name(src), lone_late(turning, src, dest)));
      for (int phase = 0; phase < PHASES; phase++) begin
        at_phase(phase);
        if (turning) begin
          flit = turn_flit(src, dest, kind < 4 ? 2'd0 : 2'd2);
          what = $sformatf("vn %0d turning from %s to %s", vn_of(flit), port_name(src), port_name(dest));
        end else begin
          flit = eject_flit(2'(2 * kind + phase % 2));
          what = $sformatf("vn %0d host-bound from %s", vn_of(flit), port_name(src));
        end
        link_directed[src].push_back(flit);
        wait_arrived(flit, 200);
        if (!arrived(flit)) begin
          error("latency", $sformatf("%s not delivered within 200 cycles", what));
          continue;
        end
        latency = records[flit[31:0]].latency_ns;
        if (latency < least[src][kind])
          least[src][kind] = latency;
        if (latency > most[src][kind])
          most[src][kind] = latency;
        if (latency > bound)
          error("latency", $sformatf("%s took %0.3f ns (%0.2f cycles), bound %0.3f ns", what, latency,
                                     latency / period_ns, bound));
        cycles(2);
      end
    end
  endtask

  task automatic test_lone_latency();
    real least[4][LONE_KINDS];
    real most[4][LONE_KINDS];
    string names[LONE_KINDS];
    int dest;

    foreach (least[p, k]) begin
      least[p][k] = 1.0e9;
      most[p][k] = 0.0;
    end
    host_gen_interval_ns = 4.0 * period_ns;
    for (int lane = 0; lane < 2; lane++) begin
      host_gen_vns = (lane == 0) ? 4'b1000 : 4'b0010;
      host_gen_ports = (lane == 0) ? 4'b0010 : 4'b1000;
      host_gen_on = 1'b1;
      cycles(100);
      for (int src = 2 * lane; src < 2 * lane + 2; src++)
        lone_input(src, least, most);
      host_gen_on = 1'b0;
      wait_delivered(400);
    end

    names = '{"host request", "host response", "vn 0", "vn 0", "vn 2", "vn 2"};
    for (int src = 0; src < ports; src++)
      for (int kind = 0; kind < LONE_KINDS; kind++) begin
        dest = (kind >= 2) ? (src < 2 ? 2 : 0) + kind % 2 : 4 + kind;
        $display("lone %s from %s to %s: %0.3f to %0.3f ns, bound %0.3f ns, slower path at least %0.3f ns",
                 names[kind], port_name(src), out_name(dest), least[src][kind], most[src][kind],
                 lone_bound(kind >= 2, src, dest), lone_late(kind >= 2, src, dest));
      end
  endtask

  // ypos and yneg turn vn 2 flits into xpos and xneg at line rate while the host injects vn 3 flits for the same
  // ports, so the heads of both vns wait for the response station's insertion queue on lane 1 all the time. an
  // escape flit never turns from y into x, so vn 3 comes from the host queue. the selector offers that queue at most
  // every other cycle, since the queue on offer is left out of the next pick, and vn 2 every cycle from its two
  // input queues. round robin between the two then gives vn 3 the insertion queue at its next offer after a loss,
  // so vn 3 takes at least one read in three while both can go, and vn 2 at least one in two. each vn must have at
  // least a quarter of the flits that leave xpos and xneg in every window, which leaves room for heads that wait
  // for a staging grant or an allowance. the backlog holds when neither upstream keeps more than 2 vn 2 credits and
  // the host always has vn 3 flits waiting.
  localparam int FAIR_WINDOW = 150;
  localparam int FAIR_WINDOWS = 8;

  task automatic test_vn_fair();
    int base[2];
    int count[2];
    int total[2];
    int least_share;
    bit backlog;

    reg_write(REG_TIMEOUT, 32'd1023);
    for (int p = 2; p < 4; p++) begin
      gen_mix[p] = MIX_TURN;
      gen_vns[p] = 4'b0100;
      gen_gap[p] = 0;
      gen_left[p] = -1;
      gen_on[p] = 1'b1;
    end
    host_gen_vns = 4'b1000;
    host_gen_ports = 4'b0011;
    host_gen_interval_ns = period_ns;
    host_gen_on = 1'b1;
    cycles(300);

    total = '{0, 0};
    least_share = 100;
    for (int window = 0; window < FAIR_WINDOWS; window++) begin
      base[0] = delivered_between(4'b1100, 0) + delivered_between(4'b1100, 1);
      base[1] = delivered_from[SRC_HOST][0] + delivered_from[SRC_HOST][1];
      backlog = 1'b1;
      for (int cycle = 0; cycle < FAIR_WINDOW; cycle++) begin
        cycles(1);
        if (up_credits[2][2] > 2 || up_credits[3][2] > 2 || host_directed[1].size() == 0)
          backlog = 1'b0;
      end
      count[0] = delivered_between(4'b1100, 0) + delivered_between(4'b1100, 1) - base[0];
      count[1] = delivered_from[SRC_HOST][0] + delivered_from[SRC_HOST][1] - base[1];
      total[0] += count[0];
      total[1] += count[1];
      note($sformatf("window %0d: %0d vn 2 and %0d vn 3 flits left by xpos and xneg", window, count[0], count[1]));
      if (!backlog)
        error("fair", $sformatf("window %0d: a vn ran out of waiting flits", window));
      for (int side = 0; side < 2; side++) begin
        if (count[0] + count[1] != 0 && 100 * count[side] / (count[0] + count[1]) < least_share)
          least_share = 100 * count[side] / (count[0] + count[1]);
        if (4 * count[side] < count[0] + count[1] || count[side] == 0)
          error("fair", $sformatf("window %0d: vn %0d took %0d of %0d flits, at least a quarter is due", window,
                                  2 + side, count[side], count[0] + count[1]));
      end
    end
    note($sformatf("vn 2 %0d and vn 3 %0d flits in %0d cycles, least share of a window %0d%%", total[0], total[1],
                   FAIR_WINDOWS * FAIR_WINDOW, least_share));
    stop_traffic();
  endtask

  // xpos carries vn 1 straight through at line rate, and its downstream returns one credit in three link cycles. the
  // vn 1 credits run out, the through flits divert, and the later ones follow them over the ring, each continuing on
  // one allowance credit. meanwhile the host offers vn 1 flits for xpos about one cycle in twenty, and each of them
  // enters x and needs two. an allowance that the through flits keep taking one credit at a time must still reach two
  // for the host flits, while the through traffic goes on.
  localparam int ENTRY_CYCLES = 12000;

  // the slice holds at most 34 host flits of the class, in its queue and input register, and each needs two credits,
  // about seven cycles at this rate. 2,000 cycles allows each of them nearly 60, for its read and for the through
  // flits' share of the port, and still catches a flit held off for good.
  localparam int ENTRY_WAIT = 2000;
  localparam int ENTRY_READY_LOW = 2000;

  // half the offers due in the phase
  localparam int ENTRY_LEFT = ENTRY_CYCLES / 40;

  bit entry_pacing = 1'b0;

  task automatic test_escape_entry();
    flit_t flit;
    int unsigned offered[$];
    int unsigned waiting[$];
    int unsigned still[$];
    int unsigned taken[$];
    int next_offer;
    int low;
    int longest_low;
    int late;
    int left;
    int waited;
    int longest_wait;
    int through;

    gen_mix[0] = MIX_STRAIGHT;
    gen_vns[0] = 4'b0010;
    gen_gap[0] = 0;
    gen_left[0] = -1;
    gen_on[0] = 1'b1;

    // one vn 1 credit in three xpos link cycles
    entry_pacing = 1'b1;
    fork
      for (int edges = 0; entry_pacing; edges++) begin
        credit_hold[0] = (edges % 3 == 0) ? 4'b0000 : 4'b0010;
        tx_edge(0);
      end
    join_none

    through = delivered_from[0][0];
    next_offer = 0;
    low = 0;
    longest_low = 0;
    late = 0;
    for (int cycle = 0; cycle < ENTRY_CYCLES; cycle++) begin
      if (cycle >= next_offer && host_directed[0].size() < 2) begin
        flit = host_flit(0, 2'd1, 1'b0);
        host_directed[0].push_back(flit);
        offered.push_back(flit[31:0]);
        next_offer = cycle + 10 + random_below(21);
      end
      cycles(1);

      // taken by the slice
      while (offered.size() != 0 && records.exists(offered[0])) begin
        taken.push_back(offered[0]);
        waiting.push_back(offered.pop_front());
      end

      // host flits inside
      still.delete();
      foreach (waiting[i]) begin
        if (records[waiting[i]].delivered)
          continue;
        waited = int'(($realtime - records[waiting[i]].sent_ns) / period_ns);
        if (waited > ENTRY_WAIT) begin
          late += 1;
          if (late == 1)
            error("escape", $sformatf("host flit %0h for xpos on vn 1 still inside %0d cycles after the slice took it",
                                      waiting[i], ENTRY_WAIT));
          continue;
        end
        still.push_back(waiting[i]);
      end
      waiting = still;

      // host_in_req_ready while the host offers
      if (host_in_valid[0] === 1'b1 && host_in_ready[0] !== 1'b1)
        low += 1;
      else
        low = 0;
      if (low > longest_low)
        longest_low = low;
      if (low == ENTRY_READY_LOW + 1)
        error("escape", $sformatf("host_in_req_ready low for %0d cycles while the host offered a vn 1 flit",
                                  ENTRY_READY_LOW));
    end

    through = delivered_from[0][0] - through;
    left = 0;
    longest_wait = 0;
    foreach (taken[i]) begin
      if (records[taken[i]].delivered) begin
        left += 1;
        waited = int'(records[taken[i]].latency_ns / period_ns);
      end else begin
        waited = int'(($realtime - records[taken[i]].sent_ns) / period_ns);
      end
      if (waited > longest_wait)
        longest_wait = waited;
    end
    note($sformatf("in %0d cycles of vn 1 through traffic: %0d through flits left xpos, %0d of %0d host flits taken left, longest wait %0d cycles, %0d over %0d, host_in_req_ready low for %0d cycles at most",
                   ENTRY_CYCLES, through, left, taken.size(), longest_wait, late, ENTRY_WAIT, longest_low));
    if (through < ENTRY_CYCLES / 8)
      error("escape", $sformatf("only %0d vn 1 through flits left xpos, so the through traffic did not keep it busy",
                                through));
    if (left < ENTRY_LEFT)
      error("escape", $sformatf("only %0d host flits left xpos during the through traffic, at least %0d are due", left,
                                ENTRY_LEFT));

    entry_pacing = 1'b0;
    credit_hold[0] = 4'b0000;
    stop_traffic();
    drain(4000);
  endtask

  // one process per test, so that no single process grows too long to compile
  localparam string TESTS[26] = '{"workload", "reset_core", "reset_rx", "reset_tx", "axi", "host_refuse", "gates",
                                 "turn_one_vn", "ecc", "skip", "divert", "starve", "skip_host", "grant_share",
                                 "host_claims", "station_starve", "write_retry", "grant_return", "lone_latency",
                                 "vn_fair", "last_credit", "escape_entry", "host_reset", "reset_pulse", "link_drop",
                                 "short_session"};
  int running = -1;

  initial begin
    wait (running == 0);
    test_workload();
    running = -1;
  end

  initial begin
    wait (running == 1);
    test_reset_core();
    running = -1;
  end

  initial begin
    wait (running == 2);
    test_reset_rx();
    running = -1;
  end

  initial begin
    wait (running == 3);
    test_reset_tx();
    running = -1;
  end

  initial begin
    wait (running == 4);
    test_axi();
    running = -1;
  end

  initial begin
    wait (running == 5);
    test_host_refuse();
    running = -1;
  end

  initial begin
    wait (running == 6);
    test_gates();
    running = -1;
  end

  // the design description holds twelve runs, so three directed tests follow others on an idle slice: lone_latency
  // after turn_one_vn, last_credit after divert and vn_fair after starve
  initial begin
    wait (running == 7);
    test_turn_one_vn();
    drain(6000);
    test_lone_latency();
    running = -1;
  end

  initial begin
    wait (running == 8);
    test_ecc();
    running = -1;
  end

  initial begin
    wait (running == 9);
    test_skip();
    staging_capacity(0);
    output_turns();
    running = -1;
  end

  initial begin
    wait (running == 10);
    test_divert();
    drain(6000);
    test_last_credit();
    running = -1;
  end

  initial begin
    wait (running == 11);
    test_starve();
    drain(6000);
    test_vn_fair();
    running = -1;
  end

  initial begin
    wait (running == 12);
    test_skip_host();
    running = -1;
  end

  initial begin
    wait (running == 13);
    test_grant_share();
    running = -1;
  end

  initial begin
    wait (running == 14);
    test_host_claims();
    running = -1;
  end

  initial begin
    wait (running == 15);
    test_station_starve();
    running = -1;
  end

  initial begin
    wait (running == 16);
    test_write_retry();
    running = -1;
  end

  initial begin
    wait (running == 17);
    test_grant_return();
    running = -1;
  end

  initial begin
    wait (running == 18);
    test_lone_latency();
    running = -1;
  end

  initial begin
    wait (running == 19);
    test_vn_fair();
    running = -1;
  end

  initial begin
    wait (running == 20);
    test_last_credit();
    running = -1;
  end

  initial begin
    wait (running == 21);
    test_escape_entry();
    running = -1;
  end

  initial begin
    wait (running == 22);
    test_host_reset();
    running = -1;
  end

  initial begin
    wait (running == 23);
    test_reset_pulse();
    running = -1;
  end

  initial begin
    wait (running == 24);
    test_link_drop();
    running = -1;
  end

  initial begin
    wait (running == 25);
    test_short_session();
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
    // skip, skip_host and divert start with downstream credits withheld. skip_host waits for every upstream credit,
    // since it counts the credits that come back.
    case (test_name)
      "gates": declare_check("gates");
      "workload": declare_check("gates");
      "ecc": declare_check("ecc");
      "host_refuse": declare_check("host");
      "skip": begin
        declare_check("skip");
        declare_check("staging");
        credit_hold[2] = 4'b0010;
      end
      "divert": begin
        declare_check("divert");
        credit_hold[2] = 4'b0001;
      end
      "starve": begin
        declare_check("divert");
        declare_check("fair");
      end
      "turn_one_vn": declare_check("latency");
      "skip_host": begin
        declare_check("skip");
        declare_check("direct");
        credit_hold[0] = 4'b0001;
        credit_hold[2] = 4'b1000;
      end
      "grant_share", "grant_return": declare_check("staging");
      "host_claims": declare_check("host");
      "station_starve": declare_check("station");
      "write_retry": declare_check("retry");
      "lone_latency": declare_check("latency");
      "vn_fair": declare_check("fair");
      "escape_entry": declare_check("escape");
      "reset_pulse": declare_check("staging");
      "link_drop": declare_check("link");
      default: ;
    endcase
    $display("test %s, seed %0d", test_name, seed);

    power_on();
    $display("core_clk period %0.6f ns", period_ns);
    if (test_name == "skip" || test_name == "divert") begin
      for (int p = 0; p < ports; p++)
        wait_link_back(p, 3000);
    end else begin
      wait_links(3000);
    end

    foreach (TESTS[i])
      if (TESTS[i] == test_name)
        running = i;
    if (running < 0)
      error("bench", $sformatf("no test named %s", test_name));
    else
      wait (running < 0);
    if (test_name != "workload") begin
      drain(6000);
      check_balance();
    end
    if (test_name == "axi" && excused_count != 0)
      error("delivery", "flits were put at risk by a cfg reset");
    check_counters();
    finish_run();
  end

endmodule
