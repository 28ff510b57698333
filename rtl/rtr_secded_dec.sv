module rtr_secded_dec
  import rtr_secded_pkg::*;
(
  input  logic [DATA_W-1:0]  data,
  input  logic [CHECK_W-1:0] syndrome,
  output logic [DATA_W-1:0]  corrected,
  output logic               single_error,
  output logic               double_error
);

  logic [31:0]       low_hit;
  logic [31:0]       high_hit;
  logic [DATA_W-1:0] flip;

  // each half of the syndrome decoded once for all columns
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      low_hit[i] = syndrome[4:0] == 5'(i);
      high_hit[i] = syndrome[9:5] == 5'(i);
    end
    for (int bit_index = 0; bit_index < DATA_W; bit_index++) begin
      flip[bit_index] = low_hit[COLUMN[bit_index][4:0]] && high_hit[COLUMN[bit_index][9:5]];
    end
  end

  // every column has odd weight, so an even nonzero syndrome is a double error
  assign corrected = data ^ flip;
  assign single_error = ^syndrome;
  assign double_error = syndrome != '0 && !single_error;

endmodule
