module rtr_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_clk,
  input  logic             core_rst_n,

  input  logic             axi_awvalid,
  output logic             axi_awready,
  input  logic [11:0]      axi_awaddr,
  input  logic             axi_wvalid,
  output logic             axi_wready,
  input  logic [31:0]      axi_wdata,
  input  logic [3:0]       axi_wstrb,
  output logic             axi_bvalid,
  input  logic             axi_bready,
  output logic [1:0]       axi_bresp,
  input  logic             axi_arvalid,
  output logic             axi_arready,
  input  logic [11:0]      axi_araddr,
  output logic             axi_rvalid,
  input  logic             axi_rready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp,

  output logic [3:0]       port_enable,
  output logic [9:0]       timeout,

  input  logic [3:0]       rx_up,
  input  logic [3:0]       tx_up,
  input  logic             ring_awake,
  input  logic [3:0]       port_busy,
  input  logic             ring_gate_open,
  input  logic             buffer_gate_open,
  input  logic             host_gate_open,
  input  logic [3:0][19:0] credit_count,

  input  logic             err_corrected,
  input  logic             err_uncorrectable,
  input  logic             err_parity,
  input  logic             moved,
  input  logic [1:0]       err_log_vn,
  input  logic [6:0]       err_log_entry,
  input  logic [9:0]       err_log_syndrome
);

  localparam logic [31:0] ID_VALUE = 32'h5254_5201;
  localparam logic [3:0]  PORT_ENABLE_RESET = 4'hf;
  localparam logic [9:0]  TIMEOUT_RESET = 10'd64;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_PORT_ENABLE = 10'h001;
  localparam logic [9:0] WORD_TIMEOUT = 10'h002;
  localparam logic [9:0] WORD_STATUS = 10'h003;
  localparam logic [9:0] WORD_CORRECTED = 10'h004;
  localparam logic [9:0] WORD_UNCORRECTABLE = 10'h005;
  localparam logic [9:0] WORD_LOG = 10'h006;
  localparam logic [9:0] WORD_PARITY = 10'h007;
  localparam logic [9:0] WORD_MOVES = 10'h008;
  localparam logic [9:0] WORD_CREDITS_XPOS = 10'h00c;
  localparam logic [9:0] WORD_CREDITS_XNEG = 10'h00d;
  localparam logic [9:0] WORD_CREDITS_YPOS = 10'h00e;
  localparam logic [9:0] WORD_CREDITS_YNEG = 10'h00f;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int CLEAR_CORRECTED = 0;
  localparam int CLEAR_UNCORRECTABLE = 1;
  localparam int CLEAR_LOG = 2;
  localparam int CLEAR_PARITY = 3;
  localparam int CLEAR_MOVES = 4;

  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        arready_q;
  logic        rvalid_q;
  logic        write_address_held;
  logic [9:0]  write_word;
  logic        write_data_held;
  logic [9:0]  write_data;
  logic [3:0]  write_strobe;
  logic        write_now;
  logic        write_any_byte;
  logic        write_error;

  logic        read_address_held;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_error;

  logic [7:0]  up_sync;
  logic [4:0]  clear_request;
  logic [4:0]  clear_seen;
  logic [4:0]  clear;

  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic [15:0] parity_count;
  logic [15:0] move_count;
  logic        log_valid;
  logic [1:0]  log_vn;
  logic [6:0]  log_entry;
  logic [9:0]  log_syndrome;

  logic [15:0] status;
  logic        unused_write_bits;
  logic [3:0][31:0] credits;

  // handshakes drop as soon as the reset is asserted
  assign axi_awready = awready_q && rst_n;
  assign axi_wready = wready_q && rst_n;
  assign axi_bvalid = bvalid_q && rst_n;
  assign axi_arready = arready_q && rst_n;
  assign axi_rvalid = rvalid_q && rst_n;

  // write channel, one access outstanding

  assign write_now = write_address_held && write_data_held && !bvalid_q;
  assign write_any_byte = write_strobe != '0;

  assign write_error = write_word > WORD_MOVES && (write_word < WORD_CREDITS_XPOS || write_word > WORD_CREDITS_YNEG);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
      axi_bresp <= RESP_OKAY;
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        awready_q <= 1'b0;
        write_address_held <= 1'b1;
      end
      if (axi_wvalid && axi_wready) begin
        wready_q <= 1'b0;
        write_data_held <= 1'b1;
      end
      if (write_now) begin
        write_address_held <= 1'b0;
        write_data_held <= 1'b0;
        bvalid_q <= 1'b1;
        axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
      end
      if (axi_bvalid && axi_bready) begin
        bvalid_q <= 1'b0;
        awready_q <= 1'b1;
        wready_q <= 1'b1;
      end
      if (!awready_q && !write_address_held && !bvalid_q) begin
        awready_q <= 1'b1;
      end
      if (!wready_q && !write_data_held && !bvalid_q) begin
        wready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axi_awvalid && axi_awready) begin
      write_word <= axi_awaddr[11:2];
    end
    if (axi_wvalid && axi_wready) begin
      write_data <= axi_wdata[9:0];
      write_strobe <= axi_wstrb;
    end
  end

  // configuration registers

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= PORT_ENABLE_RESET;
      timeout <= TIMEOUT_RESET;
    end else if (write_now) begin
      if (write_word == WORD_PORT_ENABLE && write_strobe[0]) begin
        port_enable <= write_data[3:0];
      end
      if (write_word == WORD_TIMEOUT && write_strobe[0]) begin
        timeout[7:0] <= write_data[7:0];
      end
      if (write_word == WORD_TIMEOUT && write_strobe[1]) begin
        timeout[9:8] <= write_data[9:8];
      end
    end
  end

  // a clear request is high for one cfg_clk cycle and the core side takes its rising edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_request <= '0;
    end else begin
      clear_request[CLEAR_CORRECTED] <= write_now && write_any_byte && write_word == WORD_CORRECTED;
      clear_request[CLEAR_UNCORRECTABLE] <= write_now && write_any_byte && write_word == WORD_UNCORRECTABLE;
      clear_request[CLEAR_LOG] <= write_now && write_any_byte && write_word == WORD_LOG;
      clear_request[CLEAR_PARITY] <= write_now && write_any_byte && write_word == WORD_PARITY;
      clear_request[CLEAR_MOVES] <= write_now && write_any_byte && write_word == WORD_MOVES;
    end
  end

  // read channel, one access outstanding

  rtr_sync #(
    .WIDTH (8)
  ) u_up_sync (
    .clk (clk),
    .d   ({tx_up, rx_up}),
    .q   (up_sync)
  );

  assign status = {host_gate_open, buffer_gate_open, ring_gate_open, port_busy, ring_awake, up_sync};

  for (genvar port = 0; port < 4; port++) begin : g_credits
    for (genvar vn = 0; vn < 4; vn++) begin : g_vn
      assign credits[port][8*vn+7:8*vn] = {3'b0, credit_count[port][5*vn+4:5*vn]};
    end
  end

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (read_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_PORT_ENABLE: read_value = {28'b0, port_enable};
      WORD_TIMEOUT: read_value = {22'b0, timeout};
      WORD_STATUS: read_value = {16'b0, status};
      WORD_CORRECTED: read_value = {16'b0, corrected_count};
      WORD_UNCORRECTABLE: read_value = {16'b0, uncorrectable_count};
      WORD_LOG: read_value = {log_valid, 5'b0, log_vn, 1'b0, log_entry, 6'b0, log_syndrome};
      WORD_PARITY: read_value = {16'b0, parity_count};
      WORD_MOVES: read_value = {16'b0, move_count};
      WORD_CREDITS_XPOS: read_value = credits[0];
      WORD_CREDITS_XNEG: read_value = credits[1];
      WORD_CREDITS_YPOS: read_value = credits[2];
      WORD_CREDITS_YNEG: read_value = credits[3];
      default: read_error = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
      axi_rresp <= RESP_OKAY;
      axi_rdata <= '0;
      read_address_held <= 1'b0;
    end else begin
      if (axi_arvalid && axi_arready) begin
        arready_q <= 1'b0;
        read_address_held <= 1'b1;
      end
      if (read_address_held) begin
        read_address_held <= 1'b0;
        rvalid_q <= 1'b1;
        axi_rdata <= read_value;
        axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
      end
      if (axi_rvalid && axi_rready) begin
        rvalid_q <= 1'b0;
        arready_q <= 1'b1;
      end
      if (!arready_q && !read_address_held && !rvalid_q) begin
        arready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axi_arvalid && axi_arready) begin
      read_word <= axi_araddr[11:2];
    end
  end

  // error counters on the core clock, read directly since cfg_clk is a synchronous half-rate clock

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_seen <= '0;
    end else begin
      clear_seen <= clear_request;
    end
  end

  assign clear = clear_request & ~clear_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
      parity_count <= '0;
      move_count <= '0;
    end else begin
      if (clear[CLEAR_CORRECTED]) begin
        corrected_count <= {15'b0, err_corrected};
      end else if (err_corrected && corrected_count != '1) begin
        corrected_count <= corrected_count + 16'd1;
      end
      if (clear[CLEAR_UNCORRECTABLE]) begin
        uncorrectable_count <= {15'b0, err_uncorrectable};
      end else if (err_uncorrectable && uncorrectable_count != '1) begin
        uncorrectable_count <= uncorrectable_count + 16'd1;
      end
      if (clear[CLEAR_PARITY]) begin
        parity_count <= {15'b0, err_parity};
      end else if (err_parity && parity_count != '1) begin
        parity_count <= parity_count + 16'd1;
      end
      if (clear[CLEAR_MOVES]) begin
        move_count <= {15'b0, moved};
      end else if (moved && move_count != '1) begin
        move_count <= move_count + 16'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      log_valid <= 1'b0;
      log_vn <= '0;
      log_entry <= '0;
      log_syndrome <= '0;
    end else if (err_uncorrectable) begin
      log_valid <= 1'b1;
      log_vn <= err_log_vn;
      log_entry <= err_log_entry;
      log_syndrome <= err_log_syndrome;
    end else if (clear[CLEAR_LOG]) begin
      log_valid <= 1'b0;
      log_vn <= '0;
      log_entry <= '0;
      log_syndrome <= '0;
    end
  end

  // registers are word wide, and no field sits above bit 9
  assign unused_write_bits = ^{axi_awaddr[1:0], axi_araddr[1:0], axi_wdata[31:10]};

endmodule
