module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] memory [64];

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in) begin
      if (rtr_fault_pkg::side_path != "" && rtr_fault_pkg::side_path == $sformatf("%m") &&
          int'(addr_in) == rtr_fault_pkg::side_addr) begin
        rd_out <= memory[addr_in] ^ rtr_fault_pkg::side_flip;
        rtr_fault_pkg::side_path <= "";
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
