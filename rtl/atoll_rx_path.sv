module atoll_rx_path
  import atoll_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic close,
  input  logic core_ready,
  input  logic port_enable,
  input  logic rd_valid,
  input  logic [RX_ENTRY_WIDTH-1:0] rd_data,
  output logic rd_ready,
  input  logic rd_open,
  input  logic arrival,
  input  logic [RX_TAP_WIDTH-1:0] arrival_data,
  input  logic drop_toggle,
  input  local_time_t time_now,
  input  increment_t increment,
  input  logic [15:0] cycle_count,
  input  logic time_valid,
  input  logic [31:0] ingress_comp,
  input  logic [31:0] link_delay,
  output frame_word_t fab_word,
  output logic [79:0] fab_ts,
  output logic [31:0] fab_link_delay,
  output logic [3:0] fab_flags,
  output logic fab_valid,
  input  logic fab_ready,
  output sync_query_t sync_query,
  input  sync_verdict_t sync_verdict,
  output ptp_rx_msg_t rx_msg,
  output port_events_t events
);
  assign rd_ready = 1'b0;
  assign fab_word = '0;
  assign fab_ts = '0;
  assign fab_link_delay = '0;
  assign fab_flags = '0;
  assign fab_valid = 1'b0;
  assign sync_query = '0;
  assign rx_msg = '0;
  assign events = '0;
endmodule
