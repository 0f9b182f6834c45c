module fakeram7_64x256 (
  output logic [256-1:0] rd_out,
  input  logic [6-1:0] addr_in,
  input  logic we_in,
  input  logic [256-1:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [256-1:0] memory [2**6];

  // read and write ports share one address; a write leaves rd_out unchanged
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
