module atoll_tc
  import atoll_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic tx_clk,
  input  logic tx_rst_n,

  input  logic rx_clk_a,
  input  logic rx_rst_a_n,
  input  logic [63:0] pcs_rx_a_data,
  input  logic [7:0] pcs_rx_a_ctrl,
  output logic [63:0] pcs_tx_a_data,
  output logic [7:0] pcs_tx_a_ctrl,

  input  logic rx_clk_b,
  input  logic rx_rst_b_n,
  input  logic [63:0] pcs_rx_b_data,
  input  logic [7:0] pcs_rx_b_ctrl,
  output logic [63:0] pcs_tx_b_data,
  output logic [7:0] pcs_tx_b_ctrl,

  input  logic rx_clk_i,
  input  logic rx_rst_i_n,
  input  logic [63:0] pcs_rx_i_data,
  input  logic [7:0] pcs_rx_i_ctrl,
  output logic [63:0] pcs_tx_i_data,
  output logic [7:0] pcs_tx_i_ctrl,

  output logic [63:0] fab_rx_a_data,
  output logic [7:0] fab_rx_a_keep,
  output logic fab_rx_a_last,
  output logic fab_rx_a_error,
  output logic [79:0] fab_rx_a_ts,
  output logic [31:0] fab_rx_a_link_delay,
  output logic [3:0] fab_rx_a_flags,
  output logic fab_rx_a_valid,
  input  logic fab_rx_a_ready,

  input  logic [63:0] fab_tx_a_data,
  input  logic [7:0] fab_tx_a_keep,
  input  logic fab_tx_a_last,
  input  logic fab_tx_a_error,
  input  logic [79:0] fab_tx_a_ts,
  input  logic [31:0] fab_tx_a_link_delay,
  input  logic fab_tx_a_valid,
  output logic fab_tx_a_ready,

  output logic [63:0] fab_rx_b_data,
  output logic [7:0] fab_rx_b_keep,
  output logic fab_rx_b_last,
  output logic fab_rx_b_error,
  output logic [79:0] fab_rx_b_ts,
  output logic [31:0] fab_rx_b_link_delay,
  output logic [3:0] fab_rx_b_flags,
  output logic fab_rx_b_valid,
  input  logic fab_rx_b_ready,

  input  logic [63:0] fab_tx_b_data,
  input  logic [7:0] fab_tx_b_keep,
  input  logic fab_tx_b_last,
  input  logic fab_tx_b_error,
  input  logic [79:0] fab_tx_b_ts,
  input  logic [31:0] fab_tx_b_link_delay,
  input  logic fab_tx_b_valid,
  output logic fab_tx_b_ready,

  output logic [63:0] fab_rx_i_data,
  output logic [7:0] fab_rx_i_keep,
  output logic fab_rx_i_last,
  output logic fab_rx_i_error,
  output logic [79:0] fab_rx_i_ts,
  output logic [31:0] fab_rx_i_link_delay,
  output logic [3:0] fab_rx_i_flags,
  output logic fab_rx_i_valid,
  input  logic fab_rx_i_ready,

  input  logic [63:0] fab_tx_i_data,
  input  logic [7:0] fab_tx_i_keep,
  input  logic fab_tx_i_last,
  input  logic fab_tx_i_error,
  input  logic [79:0] fab_tx_i_ts,
  input  logic [31:0] fab_tx_i_link_delay,
  input  logic fab_tx_i_valid,
  output logic fab_tx_i_ready,

  input  logic fab_time_load,

  input  logic [15:0] axi_awaddr,
  input  logic [2:0] axi_awprot,
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  input  logic axi_wvalid,
  output logic axi_wready,
  output logic [1:0] axi_bresp,
  output logic axi_bvalid,
  input  logic axi_bready,
  input  logic [15:0] axi_araddr,
  input  logic [2:0] axi_arprot,
  input  logic axi_arvalid,
  output logic axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic axi_irq,

  input  logic scan_en,
  input  logic scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // port buses gathered by index (a, b, i)
  logic [PORTS-1:0] rx_clk;
  logic [PORTS-1:0] rx_rst_n;
  logic [PORTS-1:0][63:0] pcs_rx_data;
  logic [PORTS-1:0][7:0] pcs_rx_ctrl;
  logic [PORTS-1:0][63:0] pcs_tx_data;
  logic [PORTS-1:0][7:0] pcs_tx_ctrl;
  frame_word_t [PORTS-1:0] fab_rx_word;
  logic [PORTS-1:0][79:0] fab_rx_ts;
  logic [PORTS-1:0][31:0] fab_rx_link_delay;
  logic [PORTS-1:0][3:0] fab_rx_flags;
  logic [PORTS-1:0] fab_rx_valid;
  logic [PORTS-1:0] fab_rx_ready;
  frame_word_t [PORTS-1:0] fab_tx_word;
  logic [PORTS-1:0][79:0] fab_tx_ts;
  logic [PORTS-1:0][31:0] fab_tx_link_delay;
  logic [PORTS-1:0] fab_tx_valid;
  logic [PORTS-1:0] fab_tx_ready;

  assign rx_clk[0] = rx_clk_a;
  assign rx_rst_n[0] = rx_rst_a_n;
  assign pcs_rx_data[0] = pcs_rx_a_data;
  assign pcs_rx_ctrl[0] = pcs_rx_a_ctrl;
  assign pcs_tx_a_data = pcs_tx_data[0];
  assign pcs_tx_a_ctrl = pcs_tx_ctrl[0];
  assign fab_rx_a_data = fab_rx_word[0].data;
  assign fab_rx_a_keep = fab_rx_word[0].keep;
  assign fab_rx_a_last = fab_rx_word[0].last;
  assign fab_rx_a_error = fab_rx_word[0].error;
  assign fab_rx_a_ts = fab_rx_ts[0];
  assign fab_rx_a_link_delay = fab_rx_link_delay[0];
  assign fab_rx_a_flags = fab_rx_flags[0];
  assign fab_rx_a_valid = fab_rx_valid[0];
  assign fab_rx_ready[0] = fab_rx_a_ready;
  assign fab_tx_word[0] = '{data: fab_tx_a_data, keep: fab_tx_a_keep, last: fab_tx_a_last, error: fab_tx_a_error};
  assign fab_tx_ts[0] = fab_tx_a_ts;
  assign fab_tx_link_delay[0] = fab_tx_a_link_delay;
  assign fab_tx_valid[0] = fab_tx_a_valid;
  assign fab_tx_a_ready = fab_tx_ready[0];

  assign rx_clk[1] = rx_clk_b;
  assign rx_rst_n[1] = rx_rst_b_n;
  assign pcs_rx_data[1] = pcs_rx_b_data;
  assign pcs_rx_ctrl[1] = pcs_rx_b_ctrl;
  assign pcs_tx_b_data = pcs_tx_data[1];
  assign pcs_tx_b_ctrl = pcs_tx_ctrl[1];
  assign fab_rx_b_data = fab_rx_word[1].data;
  assign fab_rx_b_keep = fab_rx_word[1].keep;
  assign fab_rx_b_last = fab_rx_word[1].last;
  assign fab_rx_b_error = fab_rx_word[1].error;
  assign fab_rx_b_ts = fab_rx_ts[1];
  assign fab_rx_b_link_delay = fab_rx_link_delay[1];
  assign fab_rx_b_flags = fab_rx_flags[1];
  assign fab_rx_b_valid = fab_rx_valid[1];
  assign fab_rx_ready[1] = fab_rx_b_ready;
  assign fab_tx_word[1] = '{data: fab_tx_b_data, keep: fab_tx_b_keep, last: fab_tx_b_last, error: fab_tx_b_error};
  assign fab_tx_ts[1] = fab_tx_b_ts;
  assign fab_tx_link_delay[1] = fab_tx_b_link_delay;
  assign fab_tx_valid[1] = fab_tx_b_valid;
  assign fab_tx_b_ready = fab_tx_ready[1];

  assign rx_clk[2] = rx_clk_i;
  assign rx_rst_n[2] = rx_rst_i_n;
  assign pcs_rx_data[2] = pcs_rx_i_data;
  assign pcs_rx_ctrl[2] = pcs_rx_i_ctrl;
  assign pcs_tx_i_data = pcs_tx_data[2];
  assign pcs_tx_i_ctrl = pcs_tx_ctrl[2];
  assign fab_rx_i_data = fab_rx_word[2].data;
  assign fab_rx_i_keep = fab_rx_word[2].keep;
  assign fab_rx_i_last = fab_rx_word[2].last;
  assign fab_rx_i_error = fab_rx_word[2].error;
  assign fab_rx_i_ts = fab_rx_ts[2];
  assign fab_rx_i_link_delay = fab_rx_link_delay[2];
  assign fab_rx_i_flags = fab_rx_flags[2];
  assign fab_rx_i_valid = fab_rx_valid[2];
  assign fab_rx_ready[2] = fab_rx_i_ready;
  assign fab_tx_word[2] = '{data: fab_tx_i_data, keep: fab_tx_i_keep, last: fab_tx_i_last, error: fab_tx_i_error};
  assign fab_tx_ts[2] = fab_tx_i_ts;
  assign fab_tx_link_delay[2] = fab_tx_i_link_delay;
  assign fab_tx_valid[2] = fab_tx_i_valid;
  assign fab_tx_i_ready = fab_tx_ready[2];

  // resets, each synchronized into every domain that must see it
  logic core_close;
  logic core_rst;
  logic cfg_close;
  logic cfg_rst;
  logic tx_close;
  logic tx_rst;
  logic tx_close_at_core;
  logic tx_rst_at_core;
  logic core_close_at_tx;
  logic core_rst_at_tx;
  logic [PORTS-1:0] rx_close;
  logic [PORTS-1:0] rx_rst;
  logic [PORTS-1:0] rx_close_at_core;
  logic [PORTS-1:0] rx_rst_at_core;
  logic [PORTS-1:0] core_close_at_rx;
  logic [PORTS-1:0] core_rst_at_rx;

  atoll_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .close(core_close),
    .rst(core_rst)
  );

  atoll_reset_sync u_cfg_reset (
    .clk(cfg_clk),
    .rst_n_in(cfg_rst_n),
    .scan_mode(scan_mode),
    .close(cfg_close),
    .rst(cfg_rst)
  );

  atoll_reset_sync u_tx_reset (
    .clk(tx_clk),
    .rst_n_in(tx_rst_n),
    .scan_mode(scan_mode),
    .close(tx_close),
    .rst(tx_rst)
  );

  atoll_reset_sync u_tx_reset_at_core (
    .clk(core_clk),
    .rst_n_in(tx_rst_n),
    .scan_mode(scan_mode),
    .close(tx_close_at_core),
    .rst(tx_rst_at_core)
  );

  atoll_reset_sync u_core_reset_at_tx (
    .clk(tx_clk),
    .rst_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .close(core_close_at_tx),
    .rst(core_rst_at_tx)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_rx_reset
    atoll_reset_sync u_rx_reset (
      .clk(rx_clk[p]),
      .rst_n_in(rx_rst_n[p]),
      .scan_mode(scan_mode),
      .close(rx_close[p]),
      .rst(rx_rst[p])
    );

    atoll_reset_sync u_rx_reset_at_core (
      .clk(core_clk),
      .rst_n_in(rx_rst_n[p]),
      .scan_mode(scan_mode),
      .close(rx_close_at_core[p]),
      .rst(rx_rst_at_core[p])
    );

    atoll_reset_sync u_core_reset_at_rx (
      .clk(rx_clk[p]),
      .rst_n_in(core_rst_n),
      .scan_mode(scan_mode),
      .close(core_close_at_rx[p]),
      .rst(core_rst_at_rx[p])
    );
  end

  // local time
  cfg_t cfg;
  local_time_t time_now;
  local_time_t captured_time;
  increment_t increment;
  logic [15:0] cycle_count;
  logic [15:0] cycle_gray;
  logic time_valid;
  logic time_load;
  logic time_step;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      time_load <= 1'b0;
    end else begin
      time_load <= fab_time_load;
    end
  end

  atoll_time_base u_time_base (
    .clk(core_clk),
    .rst(core_rst),
    .time_load(time_load),
    .cfg(cfg),
    .time_now(time_now),
    .increment(increment),
    .cycle_count(cycle_count),
    .cycle_gray(cycle_gray),
    .time_valid(time_valid),
    .time_step(time_step),
    .captured_time(captured_time)
  );

  // time copies into the receive and transmit domains
  logic [PORTS-1:0][15:0] rx_count_gray;
  logic [PORTS-1:0] rx_count_valid;
  logic [15:0] tx_count_gray;
  logic tx_count_valid;

  for (genvar p = 0; p < PORTS; p++) begin : g_rx_copy
    atoll_time_copy u_time_copy (
      .core_clk(core_clk),
      .cycle_gray(cycle_gray),
      .core_running(!core_rst),
      .clk(rx_clk[p]),
      .count_gray(rx_count_gray[p]),
      .count_valid(rx_count_valid[p])
    );
  end

  atoll_time_copy u_tx_time_copy (
    .core_clk(core_clk),
    .cycle_gray(cycle_gray),
    .core_running(!core_rst),
    .clk(tx_clk),
    .count_gray(tx_count_gray),
    .count_valid(tx_count_valid)
  );

  // transmit slot grid
  slot_ref_t slot_ref;
  logic [31:0] tx_slot_count;

  atoll_tx_grid u_tx_grid (
    .tx_clk(tx_clk),
    .tx_rst(tx_rst),
    .count_gray(tx_count_gray),
    .count_valid(tx_count_valid),
    .slot_count(tx_slot_count),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .time_now(time_now),
    .increment(increment),
    .cycle_count(cycle_count),
    .time_step(time_step),
    .slot_ref(slot_ref)
  );

  // peer delay engine and Sync tracker links
  logic core_ready;
  ptp_rx_msg_t [PORTS-1:0] rx_msg;
  engine_word_t [PORTS-1:0] engine_word;
  logic [PORTS-1:0] engine_ready;
  egress_report_t [PORTS-1:0] egress_report;
  logic [PORTS-1:0][31:0] link_delay;
  logic [PORTS-1:0][6:0] link_delay_count;
  sync_query_t [PORTS-1:0] sync_query;
  sync_verdict_t [PORTS-1:0] sync_verdict;
  port_events_t [PORTS-1:0] rx_events;
  port_events_t [PORTS-1:0] tx_events;
  port_events_t [PORTS-1:0] pdelay_events;
  port_events_t [PORTS-1:0] port_events;
  core_events_t pdelay_core_events;
  core_events_t track_core_events;
  core_events_t core_events;

  // per port data paths
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic rx_wr_valid;
    logic [RX_ENTRY_WIDTH-1:0] rx_wr_data;
    logic rx_wr_ready;
    logic rx_wr_open;
    logic [$clog2(ELASTIC_DEPTH+1)-1:0] rx_wr_free;
    logic rx_rd_valid;
    logic [RX_ENTRY_WIDTH-1:0] rx_rd_data;
    logic rx_rd_ready;
    logic rx_rd_open;
    logic rx_arrival;
    logic [RX_TAP_WIDTH-1:0] rx_arrival_data;
    logic drop_toggle;
    logic tx_wr_valid;
    logic [TX_ENTRY_WIDTH-1:0] tx_wr_data;
    logic tx_wr_ready;
    logic tx_wr_open;
    logic [$clog2(ELASTIC_DEPTH+1)-1:0] tx_wr_free;
    logic tx_rd_valid;
    logic [TX_ENTRY_WIDTH-1:0] tx_rd_data;
    logic tx_rd_ready;
    logic tx_rd_open;

    atoll_rx_front u_rx_front (
      .clk(rx_clk[p]),
      .rst(rx_rst[p]),
      .pcs_data(pcs_rx_data[p]),
      .pcs_ctrl(pcs_rx_ctrl[p]),
      .count_gray(rx_count_gray[p]),
      .count_valid(rx_count_valid[p]),
      .wr_valid(rx_wr_valid),
      .wr_data(rx_wr_data),
      .wr_ready(rx_wr_ready),
      .wr_open(rx_wr_open),
      .wr_free(rx_wr_free),
      .drop_toggle(drop_toggle)
    );

    atoll_elastic #(
      .WIDTH(RX_ENTRY_WIDTH),
      .DEPTH(ELASTIC_DEPTH),
      .TAP_LSB(RX_TAP_LSB),
      .TAP_WIDTH(RX_TAP_WIDTH)
    ) u_rx_buffer (
      .wr_clk(rx_clk[p]),
      .wr_rst(rx_rst[p]),
      .wr_peer_reset(core_rst_at_rx[p]),
      .wr_valid(rx_wr_valid),
      .wr_data(rx_wr_data),
      .wr_ready(rx_wr_ready),
      .wr_open(rx_wr_open),
      .wr_free(rx_wr_free),
      .rd_clk(core_clk),
      .rd_rst(core_rst),
      .rd_peer_reset(rx_rst_at_core[p]),
      .rd_valid(rx_rd_valid),
      .rd_data(rx_rd_data),
      .rd_ready(rx_rd_ready),
      .rd_open(rx_rd_open),
      .rd_arrival(rx_arrival),
      .rd_arrival_data(rx_arrival_data),
      .scan_enable(scan_en)
    );

    atoll_rx_path #(.PORT(p)) u_rx_path (
      .clk(core_clk),
      .rst(core_rst),
      .close(core_close),
      .core_ready(core_ready),
      .port_enable(cfg.port_enable[p]),
      .rd_valid(rx_rd_valid),
      .rd_data(rx_rd_data),
      .rd_ready(rx_rd_ready),
      .rd_open(rx_rd_open),
      .arrival(rx_arrival),
      .arrival_data(rx_arrival_data),
      .drop_toggle(drop_toggle),
      .time_now(time_now),
      .increment(increment),
      .cycle_count(cycle_count),
      .time_valid(time_valid),
      .ingress_comp(cfg.ingress_comp[p]),
      .link_delay(link_delay[p]),
      .fab_word(fab_rx_word[p]),
      .fab_ts(fab_rx_ts[p]),
      .fab_link_delay(fab_rx_link_delay[p]),
      .fab_flags(fab_rx_flags[p]),
      .fab_valid(fab_rx_valid[p]),
      .fab_ready(fab_rx_ready[p]),
      .sync_query(sync_query[p]),
      .sync_verdict(sync_verdict[p]),
      .rx_msg(rx_msg[p]),
      .events(rx_events[p])
    );

    atoll_rewriter #(.PORT(p)) u_rewriter (
      .clk(core_clk),
      .rst(core_rst),
      .close(core_close),
      .core_ready(core_ready),
      .port_enable(cfg.port_enable[p]),
      .tx_reset(tx_close_at_core),
      .fab_word(fab_tx_word[p]),
      .fab_ts(fab_tx_ts[p]),
      .fab_link_delay(fab_tx_link_delay[p]),
      .fab_valid(fab_tx_valid[p]),
      .fab_ready(fab_tx_ready[p]),
      .engine_word(engine_word[p]),
      .engine_ready(engine_ready[p]),
      .egress_report(egress_report[p]),
      .time_now(time_now),
      .time_valid(time_valid),
      .slot_ref(slot_ref),
      .egress_comp(cfg.egress_comp[p]),
      .wr_valid(tx_wr_valid),
      .wr_data(tx_wr_data),
      .wr_ready(tx_wr_ready),
      .wr_open(tx_wr_open),
      .wr_free(tx_wr_free),
      .events(tx_events[p])
    );

    atoll_elastic #(
      .WIDTH(TX_ENTRY_WIDTH),
      .DEPTH(ELASTIC_DEPTH)
    ) u_tx_buffer (
      .wr_clk(core_clk),
      .wr_rst(core_rst),
      .wr_peer_reset(tx_rst_at_core),
      .wr_valid(tx_wr_valid),
      .wr_data(tx_wr_data),
      .wr_ready(tx_wr_ready),
      .wr_open(tx_wr_open),
      .wr_free(tx_wr_free),
      .rd_clk(tx_clk),
      .rd_rst(tx_rst),
      .rd_peer_reset(core_rst_at_tx),
      .rd_valid(tx_rd_valid),
      .rd_data(tx_rd_data),
      .rd_ready(tx_rd_ready),
      .rd_open(tx_rd_open),
      .rd_arrival(),
      .rd_arrival_data(),
      .scan_enable(scan_en)
    );

    atoll_tx_format u_tx_format (
      .clk(tx_clk),
      .rst(tx_rst),
      .close(tx_close),
      .peer_close(core_close_at_tx),
      .slot_count(tx_slot_count),
      .rd_valid(tx_rd_valid),
      .rd_data(tx_rd_data),
      .rd_ready(tx_rd_ready),
      .rd_open(tx_rd_open),
      .pcs_data(pcs_tx_data[p]),
      .pcs_ctrl(pcs_tx_ctrl[p])
    );

    assign port_events[p] = rx_events[p] | tx_events[p] | pdelay_events[p];
  end

  assign core_events = pdelay_core_events | track_core_events;

  // peer delay engine
  mem_req_t pdelay_mem_req;
  logic pdelay_mem_ready;
  mem_rsp_t pdelay_mem_rsp;
  logic pdelay_clear_done;

  atoll_pdelay u_pdelay (
    .clk(core_clk),
    .rst(core_rst),
    .cfg(cfg),
    .time_now(time_now),
    .rx_msg(rx_msg),
    .engine_word(engine_word),
    .engine_ready(engine_ready),
    .egress_report(egress_report),
    .link_delay(link_delay),
    .link_delay_count(link_delay_count),
    .mem_req(pdelay_mem_req),
    .mem_ready(pdelay_mem_ready),
    .mem_rsp(pdelay_mem_rsp),
    .clear_done(pdelay_clear_done),
    .port_events(pdelay_events),
    .core_events(pdelay_core_events)
  );

  // Sync tracker
  mem_req_t track_mem_req;
  logic track_mem_ready;
  mem_rsp_t track_mem_rsp;
  logic track_clear_done;

  atoll_sync_track u_sync_track (
    .clk(core_clk),
    .rst(core_rst),
    .cfg(cfg),
    .time_now(time_now),
    .sync_query(sync_query[1:0]),
    .sync_verdict(sync_verdict[1:0]),
    .rx_msg(rx_msg[1:0]),
    .link_delay(link_delay[1:0]),
    .mem_req(track_mem_req),
    .mem_ready(track_mem_ready),
    .mem_rsp(track_mem_rsp),
    .clear_done(track_clear_done),
    .core_events(track_core_events)
  );

  assign sync_verdict[PORT_I] = '0;

  // configuration
  logic request_valid;
  logic request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [3:0] request_strobe;
  logic response_valid;
  logic [31:0] response_data;
  logic response_error;
  logic irq;

  atoll_axi u_axi (
    .clk(cfg_clk),
    .rst(cfg_rst),
    .close(cfg_close),
    .core_ready(core_ready),
    .irq(irq),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(axi_awprot),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arprot(axi_arprot),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_irq(axi_irq),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .request_strobe(request_strobe),
    .response_valid(response_valid),
    .response_data(response_data),
    .response_error(response_error)
  );

  atoll_config u_config (
    .clk(core_clk),
    .rst(core_rst),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .request_strobe(request_strobe),
    .response_valid(response_valid),
    .response_data(response_data),
    .response_error(response_error),
    .cfg(cfg),
    .core_ready(core_ready),
    .irq(irq),
    .time_now(time_now),
    .increment(increment),
    .time_valid(time_valid),
    .captured_time(captured_time),
    .link_delay(link_delay),
    .link_delay_count(link_delay_count),
    .port_events(port_events),
    .core_events(core_events),
    .pdelay_clear_done(pdelay_clear_done),
    .track_clear_done(track_clear_done),
    .pdelay_mem_req(pdelay_mem_req),
    .pdelay_mem_ready(pdelay_mem_ready),
    .pdelay_mem_rsp(pdelay_mem_rsp),
    .track_mem_req(track_mem_req),
    .track_mem_ready(track_mem_ready),
    .track_mem_rsp(track_mem_rsp)
  );

  // chains are stitched after placement; until then the outputs are held low
  assign scan_out = '0;

endmodule
