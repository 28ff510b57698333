module rtr_read_pipe
  import rtr_pkg::*;
  import rtr_buffer_pkg::*;
#(
  parameter logic CLASS = 1'b0
) (
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  sel_t [NUM_LANES-1:0]                    sel,

  input  logic [1:0][FLIT_W+ECC_W-1:0]            read_word,

  output logic [NUM_LANES-1:0]                    read_valid,
  output read_t [NUM_LANES-1:0]                   read_data,

  output logic [NUM_LANES-1:0]                    corrected,
  output logic [NUM_LANES-1:0]                    uncorrectable,
  output logic [NUM_LANES-1:0][1:0]               error_vn,
  output logic [NUM_LANES-1:0][6:0]               error_entry,
  output logic [NUM_LANES-1:0][ECC_W-1:0]         error_syndrome,
  output logic                                    busy
);

  localparam int WORD_W = FLIT_W + ECC_W;

  sel_t [NUM_LANES-1:0] access;
  sel_t [NUM_LANES-1:0] capture;
  sel_t [NUM_LANES-1:0] check;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (!rst_n) begin
        access[lane].valid <= 1'b0;
        capture[lane].valid <= 1'b0;
        check[lane].valid <= 1'b0;
      end else begin
        access[lane].valid <= sel[lane].valid;
        capture[lane].valid <= access[lane].valid;
        check[lane].valid <= capture[lane].valid;
      end
      access[lane][$bits(sel_t)-2:0] <= sel[lane][$bits(sel_t)-2:0];
      capture[lane][$bits(sel_t)-2:0] <= access[lane][$bits(sel_t)-2:0];
      check[lane][$bits(sel_t)-2:0] <= capture[lane][$bits(sel_t)-2:0];
    end
  end

  // one read a vn
  one_read_per_vn: assert property (@(posedge clk) disable iff (!rst_n)
                                    !(access[0].valid && access[1].valid && access[0].vn == access[1].vn));

  own_class_only: assert property (@(posedge clk) disable iff (!rst_n)
                                   !(access[0].valid && access[0].vn[1] != CLASS) && !(access[1].valid && access[1].vn[1] != CLASS));

  // Reads are corrected beside their station and written straight into its insertion queue, or into an empty
  // slot when the queue is empty.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic [WORD_W-1:0] word;
    // the corrected header is not used, it comes from the control copy
    /* verilator lint_off UNUSEDSIGNAL */
    logic [FLIT_W-1:0] fixed;
    /* verilator lint_on UNUSEDSIGNAL */
    logic              single_error;
    logic              double_error;
    logic [ECC_W-1:0]  syndrome;
    logic [1:0]        vn_select;

    // one-hot vn select, registered with the capture
    always_ff @(posedge clk) begin
      for (int v = 0; v < 2; v++) begin
        vn_select[v] <= capture[lane].valid && capture[lane].vn[0] == 1'(v);
      end
    end

    assign word = ({WORD_W{vn_select[0]}} & read_word[0]) | ({WORD_W{vn_select[1]}} & read_word[1]);
    assign syndrome = word[WORD_W-1:FLIT_W];

    rtr_secded_dec u_decoder (
      .data         (word[FLIT_W-1:0]),
      .syndrome     (syndrome),
      .corrected    (fixed),
      .single_error (single_error),
      .double_error (double_error)
    );

    // header from the control copy, data and type from the corrected word
    always_comb begin
      read_data[lane] = '0;
      read_data[lane].host = check[lane].host;
      read_data[lane].port = check[lane].host ? check[lane].source[1:0] : check[lane].dest;
      read_data[lane].diverted = check[lane].out_diverted;
      read_data[lane].from_input = !check[lane].source[2];
      read_data[lane].vn = check[lane].vn;
      read_data[lane].flit = {double_error ? TYPE_POISONED : fixed[TYPE_HI:TYPE_LO],
                              check[lane].vn_out,
                              check[lane].header,
                              fixed[DATA_W-1:0]};
    end

    assign read_valid[lane] = check[lane].valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        corrected[lane] <= 1'b0;
        uncorrectable[lane] <= 1'b0;
      end else begin
        corrected[lane] <= check[lane].valid && single_error;
        uncorrectable[lane] <= check[lane].valid && double_error;
      end
    end

    always_ff @(posedge clk) begin
      error_vn[lane] <= check[lane].vn;
      error_entry[lane] <= check[lane].entry;
      error_syndrome[lane] <= syndrome;
    end
  end

  always_comb begin
    busy = 1'b0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      busy |= access[lane].valid || capture[lane].valid || check[lane].valid;
    end
  end

endmodule
