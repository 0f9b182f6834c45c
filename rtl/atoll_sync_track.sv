module atoll_sync_track
  import atoll_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  cfg_t cfg,
  input  local_time_t time_now,
  input  sync_query_t [1:0] sync_query,
  output sync_verdict_t [1:0] sync_verdict,
  input  ptp_rx_msg_t [1:0] rx_msg,
  input  logic [1:0][31:0] link_delay,
  input  mem_req_t mem_req,
  output logic mem_ready,
  output mem_rsp_t mem_rsp,
  output logic clear_done,
  output core_events_t core_events
);
  assign sync_verdict = '0;
  assign mem_ready = 1'b1;
  assign mem_rsp = '0;
  assign clear_done = 1'b1;
  assign core_events = '0;
endmodule
