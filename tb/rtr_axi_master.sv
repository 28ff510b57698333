`timescale 1ns/1ps

module rtr_axi_master (
  input  logic        clk,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  import rtr_tb_pkg::*;

  localparam int TIMEOUT_CYCLES = 400;

  int reset_edges = 0;
  int since_release = 0;
  bit [1:0] ready_seen = 0;
  bit write_busy = 0;
  bit read_busy = 0;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    awprot = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    arprot = '0;
    rready = 1'b0;
  end

  always @(negedge clk) begin
    reset_edges = cfg_in_reset ? reset_edges + 1 : 0;
    if (cfg_in_reset) begin
      since_release = 0;
      ready_seen = '0;
    end else if (since_release >= 0) begin
      since_release += 1;
      ready_seen |= {awready === 1'b1, arready === 1'b1};
      if (since_release == 4) begin
        if (judge && ready_seen != 2'b11)
          error("reset", "AXI address readies not up within three cycles of the cfg reset release");
        since_release = -1;
      end
    end
    if (judge) begin
      if (!cfg_in_reset && $isunknown({awready, wready, bvalid, arready, rvalid}))
        error("x", "AXI ready or valid unknown");
      if (reset_edges >= 2 && {awready, wready, arready, bvalid, rvalid} !== 5'b0)
        error("reset", $sformatf("AXI ready or valid high during the cfg reset (awready %b wready %b arready %b bvalid %b rvalid %b)",
                                 awready, wready, arready, bvalid, rvalid));
      if (!write_busy && bvalid === 1'b1)
        error("axi", "write response with no write outstanding");
      if (!read_busy && rvalid === 1'b1)
        error("axi", "read response with no read outstanding");
    end
  end

  // accesses are queued by the test and served one at a time, or a write and a read together
  access_t requests[$];
  result_t results[int];
  int posted = 0;
  int served = 0;

  function automatic int post(access_t access);
    requests.push_back(access);
    posted += 1;
    return posted - 1;
  endfunction

  // called at a falling edge: the values driven now meet the next rising edge
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                       output logic [1:0] response);
    bit address_done;
    bit data_done;
    int waited;
    write_busy = 1'b1;
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = data;
    wstrb = strobes;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done) && waited <= TIMEOUT_CYCLES) begin
      if (awvalid && awready === 1'b1)
        address_done = 1'b1;
      if (wvalid && wready === 1'b1)
        data_done = 1'b1;
      @(negedge clk);
      if (address_done)
        awvalid = 1'b0;
      if (data_done)
        wvalid = 1'b0;
      waited += 1;
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    while (bvalid !== 1'b1 && waited <= TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited += 1;
    end
    response = bresp;
    if (waited > TIMEOUT_CYCLES) begin
      error("axi", $sformatf("write to %03h not completed", address));
      response = 2'b11;
    end
    @(negedge clk);
    bready = 1'b0;
    write_busy = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    read_busy = 1'b1;
    arvalid = 1'b1;
    araddr = address;
    waited = 0;
    while (arready !== 1'b1 && waited <= TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited += 1;
    end
    @(negedge clk);
    arvalid = 1'b0;
    rready = 1'b1;
    while (rvalid !== 1'b1 && waited <= TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited += 1;
    end
    data = rdata;
    response = rresp;
    if (waited > TIMEOUT_CYCLES) begin
      error("axi", $sformatf("read of %03h not completed", address));
      data = '0;
      response = 2'b11;
    end
    @(negedge clk);
    rready = 1'b0;
    read_busy = 1'b0;
  endtask

  initial begin
    access_t access;
    result_t result;
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    forever begin
      @(negedge clk);
      if (requests.size() != 0) begin
        access = requests.pop_front();
        data = '0;
        read_response = '0;
        write_response = '0;
        fork
          if (access.write)
            write(access.write_address, access.write_data, access.strobes, write_response);
          if (access.read)
            read(access.read_address, data, read_response);
        join
        result.data = data;
        result.read_response = read_response;
        result.write_response = write_response;
        results[served] = result;
        served += 1;
      end
    end
  end

endmodule
