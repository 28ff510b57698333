module rtr_secded_enc
  import rtr_secded_pkg::*;
(
  input  logic [DATA_W-1:0]  data,
  output logic [CHECK_W-1:0] check
);

  always_comb begin
    for (int row = 0; row < CHECK_W; row++) begin
      check[row] = ^(data & ROW[row]);
    end
  end

endmodule
