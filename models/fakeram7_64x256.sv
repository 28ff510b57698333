module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  function automatic string side_name(string path);
    string name;
    name = path;
    for (int index = path.len() - 7; index >= 0; index--) begin
      if (path.substr(index, index + 6) == "u_data_") begin
        name = {path.substr(0, index - 1), "u_side_", path.substr(index + 7, path.len() - 1)};
        break;
      end
    end
    return name;
  endfunction

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      if (rtr_fault_pkg::key_armed && wd_in[31:0] === rtr_fault_pkg::key) begin
        memory[addr_in] <= wd_in ^ rtr_fault_pkg::data_flip;
        rtr_fault_pkg::side_path <= side_name($sformatf("%m"));
        rtr_fault_pkg::side_addr <= int'(addr_in);
        rtr_fault_pkg::key_armed <= 1'b0;
        rtr_fault_pkg::injected <= rtr_fault_pkg::injected + 1;
      end else begin
        memory[addr_in] <= wd_in;
      end
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
