module atoll_tx_grid
  import atoll_pkg::*;
(
  input  logic tx_clk,
  input  logic tx_rst,
  input  logic [15:0] count_gray,
  input  logic count_valid,
  output logic [31:0] slot_count,
  input  logic core_clk,
  input  logic core_rst,
  input  local_time_t time_now,
  input  increment_t increment,
  input  logic [15:0] cycle_count,
  output slot_ref_t slot_ref
);
  assign slot_count = '0;
  assign slot_ref = '0;
endmodule
