module atoll_rewriter
  import atoll_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic close,
  input  logic core_ready,
  input  logic port_enable,
  input  logic tx_reset,
  input  frame_word_t fab_word,
  input  logic [79:0] fab_ts,
  input  logic [31:0] fab_link_delay,
  input  logic fab_valid,
  output logic fab_ready,
  input  engine_word_t engine_word,
  output logic engine_ready,
  output egress_report_t egress_report,
  input  local_time_t time_now,
  input  logic time_valid,
  input  slot_ref_t slot_ref,
  input  logic [31:0] egress_comp,
  output logic wr_valid,
  output logic [TX_ENTRY_WIDTH-1:0] wr_data,
  input  logic wr_ready,
  input  logic wr_open,
  input  logic [$clog2(ELASTIC_DEPTH+1)-1:0] wr_free,
  output port_events_t events
);
  assign fab_ready = 1'b0;
  assign engine_ready = 1'b0;
  assign egress_report = '0;
  assign wr_valid = 1'b0;
  assign wr_data = '0;
  assign events = '0;
endmodule
