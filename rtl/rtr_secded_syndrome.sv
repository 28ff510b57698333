module rtr_secded_syndrome
  import rtr_secded_pkg::*;
(
  input  logic [DATA_W-1:0]  data,
  input  logic [CHECK_W-1:0] check,
  output logic [CHECK_W-1:0] syndrome
);

  always_comb begin
    for (int row = 0; row < CHECK_W; row++) begin
      syndrome[row] = check[row] ^ (^(data & ROW[row]));
    end
  end

endmodule
