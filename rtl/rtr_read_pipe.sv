module rtr_read_pipe
  import rtr_pkg::*;
  import rtr_buffer_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  sel_t [NUM_CONSUMERS-1:0]                sel,

  input  logic [NUM_VNS-1:0][FLIT_W+ECC_W-1:0]    read_word,

  output logic [1:0]                              inj_valid,
  output slot_t [1:0]                             inj_slot,
  output logic [1:0]                              ej_valid,
  output flit_t [1:0]                             ej_flit,
  output logic [1:0][1:0]                         ej_port,
  output logic [1:0][1:0]                         ej_vn,
  output logic [1:0]                              ej_from_input,

  output logic [NUM_CONSUMERS-1:0]                corrected,
  output logic [NUM_CONSUMERS-1:0]                uncorrectable,
  output logic [NUM_CONSUMERS-1:0][1:0]           error_vn,
  output logic [NUM_CONSUMERS-1:0][6:0]           error_entry,
  output logic [NUM_CONSUMERS-1:0][ECC_W-1:0]     error_syndrome,
  output logic                                    busy
);

  localparam int WORD_W = FLIT_W + ECC_W;

  sel_t [NUM_CONSUMERS-1:0] access;
  sel_t [NUM_CONSUMERS-1:0] capture;
  sel_t [NUM_CONSUMERS-1:0] check;
  logic [NUM_CONSUMERS-1:0] out_valid;

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_CONSUMERS; k++) begin
      if (!rst_n) begin
        access[k].valid <= 1'b0;
        capture[k].valid <= 1'b0;
        check[k].valid <= 1'b0;
      end else begin
        access[k].valid <= sel[k].valid;
        capture[k].valid <= access[k].valid;
        check[k].valid <= capture[k].valid;
      end
      access[k][$bits(sel_t)-2:0] <= sel[k][$bits(sel_t)-2:0];
      capture[k][$bits(sel_t)-2:0] <= access[k][$bits(sel_t)-2:0];
      check[k][$bits(sel_t)-2:0] <= capture[k][$bits(sel_t)-2:0];
    end
  end

  // one read a vn
  for (genvar k = 0; k < NUM_CONSUMERS; k++) begin : g_vn_check
    for (genvar j = 0; j < k; j++) begin : g_pair
      assert property (@(posedge clk) disable iff (!rst_n) !(access[k].valid && access[j].valid && access[k].vn == access[j].vn));
    end
  end

  // vn selection from the turn buffers' macro output registers
  logic [NUM_CONSUMERS-1:0][WORD_W-1:0] word;

  for (genvar k = 0; k < NUM_CONSUMERS; k++) begin : g_consumer
    logic              out_clk;
    logic [WORD_W-1:0] picked;
    // the corrected header is not used, it comes from the control copy
    /* verilator lint_off UNUSEDSIGNAL */
    logic [FLIT_W-1:0] fixed;
    /* verilator lint_on UNUSEDSIGNAL */
    logic              single_error;
    logic              double_error;
    logic [ECC_W-1:0]  syndrome;
    flit_t             flit;
    flit_t             out_flit;

    // one-hot vn select, registered with the capture
    logic [NUM_VNS-1:0] vn_select;

    always_ff @(posedge clk) begin
      for (int v = 0; v < NUM_VNS; v++) begin
        vn_select[v] <= capture[k].valid && capture[k].vn == 2'(v);
      end
    end

    always_comb begin
      picked = '0;
      for (int v = 0; v < NUM_VNS; v++) begin
        picked |= {WORD_W{vn_select[v]}} & read_word[v];
      end
    end

    assign word[k] = picked;

    assign syndrome = word[k][WORD_W-1:FLIT_W];

    rtr_secded_dec u_decoder (
      .data         (word[k][FLIT_W-1:0]),
      .syndrome     (syndrome),
      .corrected    (fixed),
      .single_error (single_error),
      .double_error (double_error)
    );

    // header from the control copy, data and type from the corrected word
    assign flit = {double_error ? TYPE_POISONED : fixed[TYPE_HI:TYPE_LO],
                   check[k].vn_out,
                   check[k].header,
                   fixed[DATA_W-1:0]};


    rtr_clock_gate u_gate_out (
      .clk         (clk),
      .enable      (check[k].valid),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    logic [1:0]       logged_vn;
    logic [6:0]       logged_entry;
    logic [ECC_W-1:0] logged_syndrome;
    logic             corrected_seen;
    logic             uncorrectable_seen;

    always_ff @(posedge out_clk) begin
      out_flit <= flit;
      logged_vn <= check[k].vn;
      logged_entry <= check[k].entry;
      logged_syndrome <= syndrome;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        corrected_seen <= 1'b0;
        uncorrectable_seen <= 1'b0;
      end else begin
        corrected_seen <= check[k].valid && single_error;
        uncorrectable_seen <= check[k].valid && double_error;
      end
    end

    assign corrected[k] = corrected_seen;
    assign uncorrectable[k] = uncorrectable_seen;
    assign error_vn[k] = logged_vn;
    assign error_entry[k] = logged_entry;
    assign error_syndrome[k] = logged_syndrome;

    if (k < 2) begin : g_inject
      logic [1:0] dest;
      logic       diverted;

      always_ff @(posedge out_clk) begin
        dest <= check[k].dest;
        diverted <= check[k].out_diverted;
      end

      always_comb begin
        inj_slot[k] = '0;
        inj_slot[k].valid = 1'b1;
        inj_slot[k].outbound = 1'b1;
        inj_slot[k].port = dest;
        inj_slot[k].diverted = diverted;
        inj_slot[k].flit = out_flit;
      end

      assign inj_valid[k] = out_valid[k];
    end else begin : g_eject
      logic       ej_class;
      logic [1:0] source_port;
      logic [1:0] source_vn;
      logic       from_input;

      always_ff @(posedge out_clk) begin
        ej_class <= check[k].vn[1];
        source_port <= check[k].source[1:0];
        source_vn <= check[k].vn;
        from_input <= !check[k].source[2];
      end

      // one ejection read a cycle, so both classes share the register
      for (genvar c = 0; c < 2; c++) begin : g_class
        assign ej_valid[c] = out_valid[k] && ej_class == 1'(c);
        assign ej_flit[c] = out_flit;
        assign ej_port[c] = source_port;
        assign ej_vn[c] = source_vn;
        assign ej_from_input[c] = from_input;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      for (int k = 0; k < NUM_CONSUMERS; k++) begin
        out_valid[k] <= check[k].valid;
      end
    end
  end

  always_comb begin
    busy = 1'b0;
    for (int k = 0; k < NUM_CONSUMERS; k++) begin
      busy |= access[k].valid || capture[k].valid || check[k].valid || out_valid[k];
    end
  end

endmodule
