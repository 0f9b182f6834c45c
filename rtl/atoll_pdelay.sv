module atoll_pdelay
  import atoll_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  cfg_t cfg,
  input  local_time_t time_now,
  input  ptp_rx_msg_t [PORTS-1:0] rx_msg,
  output engine_word_t [PORTS-1:0] engine_word,
  input  logic [PORTS-1:0] engine_ready,
  input  egress_report_t [PORTS-1:0] egress_report,
  output logic [PORTS-1:0][31:0] link_delay,
  output logic [PORTS-1:0][6:0] link_delay_count,
  input  mem_req_t mem_req,
  output logic mem_ready,
  output mem_rsp_t mem_rsp,
  output logic clear_done,
  output port_events_t [PORTS-1:0] port_events,
  output core_events_t core_events
);
  assign engine_word = '0;
  assign link_delay = '0;
  assign link_delay_count = '0;
  assign mem_ready = 1'b1;
  assign mem_rsp = '0;
  assign clear_done = 1'b1;
  assign port_events = '0;
  assign core_events = '0;
endmodule
