module atoll_config
  import atoll_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic request_valid,
  input  logic request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  input  logic [3:0] request_strobe,
  output logic response_valid,
  output logic [31:0] response_data,
  output logic response_error,
  output cfg_t cfg,
  output logic core_ready,
  output logic irq,
  input  local_time_t time_now,
  input  increment_t increment,
  input  logic time_valid,
  input  local_time_t captured_time,
  input  logic [PORTS-1:0][31:0] link_delay,
  input  logic [PORTS-1:0][6:0] link_delay_count,
  input  port_events_t [PORTS-1:0] port_events,
  input  core_events_t core_events,
  input  logic pdelay_clear_done,
  input  logic track_clear_done,
  output mem_req_t pdelay_mem_req,
  input  logic pdelay_mem_ready,
  input  mem_rsp_t pdelay_mem_rsp,
  output mem_req_t track_mem_req,
  input  logic track_mem_ready,
  input  mem_rsp_t track_mem_rsp
);
  assign response_valid = 1'b0;
  assign response_data = '0;
  assign response_error = 1'b0;
  assign cfg = '0;
  assign core_ready = 1'b0;
  assign irq = 1'b0;
  assign pdelay_mem_req = '0;
  assign track_mem_req = '0;
endmodule
