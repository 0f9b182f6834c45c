module atoll_rx_front
  import atoll_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [63:0] pcs_data,
  input  logic [7:0] pcs_ctrl,
  input  logic [15:0] count_gray,
  input  logic count_valid,
  output logic wr_valid,
  output logic [RX_ENTRY_WIDTH-1:0] wr_data,
  input  logic wr_ready,
  input  logic wr_open,
  input  logic [$clog2(ELASTIC_DEPTH+1)-1:0] wr_free,
  output logic drop_toggle
);
  assign wr_valid = 1'b0;
  assign wr_data = '0;
  assign drop_toggle = 1'b0;
endmodule
