module rtr_rr_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             update,
  output logic [WIDTH-1:0] grant
);

  // requests above the last winner go first
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] masked;

  assign masked = request & upper;
  assign grant = masked != '0 ? masked & (~masked + 1'b1) : request & (~request + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper <= '1;
    end else if (update && grant != '0) begin
      upper <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
