module atoll_tx_format
  import atoll_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [31:0] slot_count,
  input  logic rd_valid,
  input  logic [TX_ENTRY_WIDTH-1:0] rd_data,
  output logic rd_ready,
  input  logic rd_open,
  output logic [63:0] pcs_data,
  output logic [7:0] pcs_ctrl
);
  assign rd_ready = 1'b0;
  assign pcs_data = {8{PCS_IDLE}};
  assign pcs_ctrl = 8'hFF;
endmodule
