module rtr_event_pulse #(
  parameter int WIDTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] events,
  output logic             pulse,
  output logic             pending
);

  // events of one cycle leave as one pulse a cycle, counted a cycle after they happen
  logic [5:0] seen;
  logic [5:0] backlog;
  logic [6:0] total;
  logic [5:0] count;

  always_comb begin
    count = '0;
    for (int i = 0; i < WIDTH; i++) begin
      count = count + 6'(events[i]);
    end
  end

  assign total = 7'(backlog) + 7'(seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen <= '0;
      pulse <= 1'b0;
      backlog <= '0;
    end else begin
      seen <= count;
      pulse <= total != '0;
      if (total == '0) begin
        backlog <= '0;
      end else if (total > 7'd64) begin
        backlog <= '1;
      end else begin
        backlog <= 6'(total - 7'd1);
      end
    end
  end

  assign pending = seen != '0 || backlog != '0;

endmodule
