module rtr_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic first_qn;
  logic second_qn;

  // first flop is cleared by the reset, so its QN rises with the reset and falls one edge after release
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  // second flop is set by the reset, so its QN is the active-low output without an inverter
  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (second_qn)
  );

  // two more stages, a cleared and a set flop again, release two edges later
  if (STAGES == 4) begin : g_long
    logic third_qn;
    logic fourth_qn;

    DFFASRHQNx1_ASAP7_75t_R u_third (
      .CLK    (clk),
      .D      (second_qn),
      .RESETN (rst_n_in),
      .SETN   (1'b1),
      .QN     (third_qn)
    );

    DFFASRHQNx1_ASAP7_75t_R u_fourth (
      .CLK    (clk),
      .D      (third_qn),
      .RESETN (1'b1),
      .SETN   (rst_n_in),
      .QN     (fourth_qn)
    );

    assign rst_n_out = fourth_qn;
  end else begin : g_short
    assign rst_n_out = second_qn;
  end

endmodule
