`timescale 1ns/1fs

module atoll_tc_tb;
  import atoll_model_pkg::*;

  `include "atoll_compensation.svh"

  localparam int PORTS = 3;
  localparam string port_names [3] = '{"a", "b", "i"};
  // the link clocks and the interface's timestamp bounds are the same at every core grade
  localparam real RX_NOMINAL_PERIOD = 2.56;
  localparam real TIMESTAMP_BOUND = 2.0;
  localparam real MEAN_BOUND = 0.5;
  localparam int AXI_TIMEOUT = 4000;
  localparam logic [63:0] CLOCK_IDENTITY = 64'h0CEF_ABFF_FE12_3456;
  localparam logic [47:0] ENGINE_MAC = 48'h0C_EF_AB_12_34_56;

  // times that the programmed tick counts stand for, a tick being 1,024 core cycles. The test figures give one
  // and eight ticks at 1.125 GHz, and one and nine ticks at 1.25 GHz
  localparam real PDELAY_INTERVAL_NS = 1.0e9;
  localparam real PDELAY_TEST_INTERVAL_NS = 1000.0;
  localparam real SYNC_EXPIRY_NS = 1000.0;
  localparam real SYNC_EXPIRY_TEST_NS = 8000.0;

  // times that the reset values count
  localparam real PDELAY_INTERVAL_RESET_NS = 1.0e9;
  localparam real SYNC_EXPIRY_RESET_NS = 1.0e7;

  // local time against simulation time; a period of 0.888889 ns alone is 0.125 ppm off 1.125 GHz
  localparam real RATE_BOUND_PPM = 1.0;

  // run settings
  string test_name;
  bit started;
  real core_period;
  real watchdog_ns;
  bit finished;
  logic [35:0] increment_nominal;
  logic [35:0] increment_at_reset;
  logic [31:0] pdelay_interval_at_reset;
  logic [31:0] sync_expiry_at_reset;
  real count_bound_period;
  real reopen_skew;
  bit pdelay_knob;
  bit sync_knob;
  int pdelay_knob_value;
  int sync_knob_value;

  check_log log = new();

  function automatic void fail(string check, string message);
    log.fail(check, message, $realtime);
  endfunction

  function automatic void note(string message);
    $display("note %0.3f ns: %s", $realtime, message);
  endfunction

  // the whole ticks of 1,024 core cycles in a time, as the reset values count 1 s and 10 ms, or the knob's
  // count, which must be the same
  function automatic logic [31:0] ticks(string check, real target_ns, bit knob, int knob_value);
    real tick;
    int count;
    tick = 1024.0 * core_period;
    count = knob ? knob_value : int'(whole_ticks(target_ns, core_period));
    if (real'(count) * tick > target_ns || target_ns - real'(count) * tick >= tick) begin
      fail(check, $sformatf("%0d ticks of %0.3f ns give %0.1f ns, not the %0.1f ns meant", count, tick, real'(count) * tick, target_ns));
    end
    return 32'(count);
  endfunction

  function automatic logic [31:0] pdelay_ticks(real target_ns);
    return ticks("pdelay_interval_ticks", target_ns, pdelay_knob, pdelay_knob_value);
  endfunction

  function automatic logic [31:0] sync_ticks(real target_ns);
    return ticks("sync_expiry_ticks", target_ns, sync_knob, sync_knob_value);
  endfunction

  // a watchdog in core cycles, so that it follows the grade
  function automatic void start_watchdog(longint cycles);
    watchdog_ns = real'(cycles) * core_period;
  endfunction

  // clocks
  logic core_clk;
  logic cfg_clk;
  logic tx_clk;
  logic [PORTS-1:0] rx_clk;
  real rx_ppm [PORTS];
  real tx_ppm;
  longint core_cycle;

  initial begin : core_clock
    real next_edge;
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    core_cycle = 0;
    wait (core_period > 0.0);
    next_edge = core_period * (0.25 + 0.5 * real'($urandom_range(0, 1000)) / 1000.0);
    forever begin
      #(next_edge - $realtime);
      core_cycle++;
      core_clk = 1'b1;
      cfg_clk = core_cycle[0];
      #(core_period / 2.0);
      core_clk = 1'b0;
      next_edge += core_period;
    end
  end

  initial begin : tx_clock
    real next_edge;
    real period;
    tx_clk = 1'b0;
    wait (core_period > 0.0);
    next_edge = 0.1 + RX_NOMINAL_PERIOD * real'($urandom_range(0, 1000)) / 1000.0;
    forever begin
      period = RX_NOMINAL_PERIOD * (1.0 + tx_ppm * 1.0e-6);
      #(next_edge - $realtime);
      tx_clk = 1'b1;
      #(period / 2.0);
      tx_clk = 1'b0;
      next_edge += period;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_rx_clock
    initial begin
      real next_edge;
      real period;
      rx_clk[p] = 1'b0;
      wait (core_period > 0.0);
      next_edge = 0.1 + RX_NOMINAL_PERIOD * real'($urandom_range(0, 1000)) / 1000.0;
      forever begin
        period = RX_NOMINAL_PERIOD * (1.0 + rx_ppm[p] * 1.0e-6);
        #(next_edge - $realtime);
        rx_clk[p] = 1'b1;
        #(period / 2.0);
        rx_clk[p] = 1'b0;
        next_edge += period;
      end
    end
  end

  function automatic real rx_period(int port);
    return RX_NOMINAL_PERIOD * (1.0 + rx_ppm[port] * 1.0e-6);
  endfunction

  function automatic real tx_period();
    return RX_NOMINAL_PERIOD * (1.0 + tx_ppm * 1.0e-6);
  endfunction

  // resets and design inputs
  logic core_rst_n;
  logic cfg_rst_n;
  logic tx_rst_n;
  logic [PORTS-1:0] rx_rst_n;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  logic fab_time_load;

  logic [63:0] pcs_rx_data [PORTS];
  logic [7:0] pcs_rx_ctrl [PORTS];
  wire [63:0] pcs_tx_data [PORTS];
  wire [7:0] pcs_tx_ctrl [PORTS];

  wire [63:0] fab_rx_data [PORTS];
  wire [7:0] fab_rx_keep [PORTS];
  wire fab_rx_last [PORTS];
  wire fab_rx_error [PORTS];
  wire [79:0] fab_rx_ts [PORTS];
  wire [31:0] fab_rx_link_delay [PORTS];
  wire [3:0] fab_rx_flags [PORTS];
  wire fab_rx_valid [PORTS];
  logic fab_rx_ready [PORTS];

  logic [63:0] fab_tx_data [PORTS];
  logic [7:0] fab_tx_keep [PORTS];
  logic fab_tx_last [PORTS];
  logic fab_tx_error [PORTS];
  logic [79:0] fab_tx_ts [PORTS];
  logic [31:0] fab_tx_link_delay [PORTS];
  logic fab_tx_valid [PORTS];
  wire fab_tx_ready [PORTS];

  logic [15:0] axi_awaddr;
  logic axi_awvalid;
  wire axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  wire axi_wready;
  wire [1:0] axi_bresp;
  wire axi_bvalid;
  logic axi_bready;
  logic [15:0] axi_araddr;
  logic axi_arvalid;
  wire axi_arready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rvalid;
  logic axi_rready;
  wire axi_irq;

  atoll_tc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .rx_clk_a(rx_clk[0]),
    .rx_rst_a_n(rx_rst_n[0]),
    .pcs_rx_a_data(pcs_rx_data[0]),
    .pcs_rx_a_ctrl(pcs_rx_ctrl[0]),
    .pcs_tx_a_data(pcs_tx_data[0]),
    .pcs_tx_a_ctrl(pcs_tx_ctrl[0]),
    .rx_clk_b(rx_clk[1]),
    .rx_rst_b_n(rx_rst_n[1]),
    .pcs_rx_b_data(pcs_rx_data[1]),
    .pcs_rx_b_ctrl(pcs_rx_ctrl[1]),
    .pcs_tx_b_data(pcs_tx_data[1]),
    .pcs_tx_b_ctrl(pcs_tx_ctrl[1]),
    .rx_clk_i(rx_clk[2]),
    .rx_rst_i_n(rx_rst_n[2]),
    .pcs_rx_i_data(pcs_rx_data[2]),
    .pcs_rx_i_ctrl(pcs_rx_ctrl[2]),
    .pcs_tx_i_data(pcs_tx_data[2]),
    .pcs_tx_i_ctrl(pcs_tx_ctrl[2]),
    .fab_rx_a_data(fab_rx_data[0]),
    .fab_rx_a_keep(fab_rx_keep[0]),
    .fab_rx_a_last(fab_rx_last[0]),
    .fab_rx_a_error(fab_rx_error[0]),
    .fab_rx_a_ts(fab_rx_ts[0]),
    .fab_rx_a_link_delay(fab_rx_link_delay[0]),
    .fab_rx_a_flags(fab_rx_flags[0]),
    .fab_rx_a_valid(fab_rx_valid[0]),
    .fab_rx_a_ready(fab_rx_ready[0]),
    .fab_tx_a_data(fab_tx_data[0]),
    .fab_tx_a_keep(fab_tx_keep[0]),
    .fab_tx_a_last(fab_tx_last[0]),
    .fab_tx_a_error(fab_tx_error[0]),
    .fab_tx_a_ts(fab_tx_ts[0]),
    .fab_tx_a_link_delay(fab_tx_link_delay[0]),
    .fab_tx_a_valid(fab_tx_valid[0]),
    .fab_tx_a_ready(fab_tx_ready[0]),
    .fab_rx_b_data(fab_rx_data[1]),
    .fab_rx_b_keep(fab_rx_keep[1]),
    .fab_rx_b_last(fab_rx_last[1]),
    .fab_rx_b_error(fab_rx_error[1]),
    .fab_rx_b_ts(fab_rx_ts[1]),
    .fab_rx_b_link_delay(fab_rx_link_delay[1]),
    .fab_rx_b_flags(fab_rx_flags[1]),
    .fab_rx_b_valid(fab_rx_valid[1]),
    .fab_rx_b_ready(fab_rx_ready[1]),
    .fab_tx_b_data(fab_tx_data[1]),
    .fab_tx_b_keep(fab_tx_keep[1]),
    .fab_tx_b_last(fab_tx_last[1]),
    .fab_tx_b_error(fab_tx_error[1]),
    .fab_tx_b_ts(fab_tx_ts[1]),
    .fab_tx_b_link_delay(fab_tx_link_delay[1]),
    .fab_tx_b_valid(fab_tx_valid[1]),
    .fab_tx_b_ready(fab_tx_ready[1]),
    .fab_rx_i_data(fab_rx_data[2]),
    .fab_rx_i_keep(fab_rx_keep[2]),
    .fab_rx_i_last(fab_rx_last[2]),
    .fab_rx_i_error(fab_rx_error[2]),
    .fab_rx_i_ts(fab_rx_ts[2]),
    .fab_rx_i_link_delay(fab_rx_link_delay[2]),
    .fab_rx_i_flags(fab_rx_flags[2]),
    .fab_rx_i_valid(fab_rx_valid[2]),
    .fab_rx_i_ready(fab_rx_ready[2]),
    .fab_tx_i_data(fab_tx_data[2]),
    .fab_tx_i_keep(fab_tx_keep[2]),
    .fab_tx_i_last(fab_tx_last[2]),
    .fab_tx_i_error(fab_tx_error[2]),
    .fab_tx_i_ts(fab_tx_ts[2]),
    .fab_tx_i_link_delay(fab_tx_link_delay[2]),
    .fab_tx_i_valid(fab_tx_valid[2]),
    .fab_tx_i_ready(fab_tx_ready[2]),
    .fab_time_load(fab_time_load),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(3'b000),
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
    .axi_arprot(3'b000),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_irq(axi_irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // model state shared by the monitors
  local_time_model clock_model;
  pairing_model pairing;
  bit time_valid_expected;
  bit sync_enable;
  real sync_expiry_ns;
  logic [2:0] port_enabled;
  logic [2:0] pdelay_enabled;
  logic [31:0] ingress_comp [PORTS];
  logic [31:0] egress_comp [PORTS];
  logic [31:0] link_delay_expected [PORTS];
  bit link_delay_exact [PORTS];

  frame_list rx_plan [PORTS];
  frame_list rx_expected [PORTS];
  frame_list rx_sent [PORTS];
  frame_list tx_plan [PORTS];
  frame_list tx_expected [PORTS];
  frame_list tx_wire [PORTS];
  frame_list rx_delivered [PORTS];
  int frames_taken [PORTS];
  int responses_delivered [PORTS];

  real stats_count [string];
  real stats_sum [string];
  real stats_square [string];
  real stats_low [string];
  real stats_high [string];

  error_stats ingress_error [PORTS];
  error_stats egress_error [PORTS];
  error_stats transmit_latency [PORTS];
  // worst and count of the checked transmit latency, acceptance to the launch of /S/, over the whole run
  real tx_latency_worst;
  int tx_latency_count;
  error_stats receive_latency [PORTS];
  bit check_bounds;
  bit check_word_latency;

  // fabric shaping per port
  int rx_ready_percent [PORTS];
  bit rx_ready_hold [PORTS];
  int tx_bubble_percent [PORTS];
  bit tx_offer [PORTS];
  bit source_idle [PORTS];
  int serial_next;

  // outputs are judged only once a reset has acted on them
  int cfg_settle;
  int core_settle;

  // edges seen while a raw reset is asserted; a port closes through a two-flop synchronizer and a register,
  // so a handshake is allowed on the first three edges and never after
  localparam int CLOSE_EDGES = 3;
  int core_held_at_core;
  int tx_held_at_core;
  int cfg_held_at_cfg;
  int core_held_at_cfg;

  always @(posedge core_clk) begin
    core_held_at_core <= (core_rst_n === 1'b0) ? core_held_at_core + 1 : 0;
    tx_held_at_core <= (tx_rst_n === 1'b0) ? tx_held_at_core + 1 : 0;
  end

  always @(posedge cfg_clk) begin
    cfg_held_at_cfg <= (cfg_rst_n === 1'b0) ? cfg_held_at_cfg + 1 : 0;
    core_held_at_cfg <= (core_rst_n === 1'b0) ? core_held_at_cfg + 1 : 0;
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n !== 1'b1) begin
      cfg_settle <= 0;
    end else if (cfg_settle < 8) begin
      cfg_settle <= cfg_settle + 1;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      core_settle <= 0;
    end else if (core_settle < 8) begin
      core_settle <= core_settle + 1;
    end
  end

  // frames whose reference time falls in one of these windows may be dropped or ended with an error mark
  real_list rx_lenient_from [PORTS];
  real_list rx_lenient_to [PORTS];
  real_list tx_lenient_from [PORTS];
  real_list tx_lenient_to [PORTS];

  function automatic bit rx_lenient(int p, real t);
    for (int k = 0; k < rx_lenient_from[p].size(); k++) begin
      if (t >= rx_lenient_from[p].at(k) && t <= rx_lenient_to[p].at(k)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit tx_lenient(int p, real t);
    for (int k = 0; k < tx_lenient_from[p].size(); k++) begin
      if (t >= tx_lenient_from[p].at(k) && t <= tx_lenient_to[p].at(k)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void end_lenient_windows();
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < rx_lenient_to[p].size(); k++) begin
        if (rx_lenient_to[p].at(k) > $realtime) begin
          rx_lenient_to[p].put(k, $realtime);
        end
      end
      for (int k = 0; k < tx_lenient_to[p].size(); k++) begin
        if (tx_lenient_to[p].at(k) > $realtime) begin
          tx_lenient_to[p].put(k, $realtime);
        end
      end
    end
  endfunction

  task automatic lenient_window(bit receive, bit transmit, logic [2:0] ports, real from, real to);
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p] && receive) begin
        rx_lenient_from[p].push(from);
        rx_lenient_to[p].push(to);
      end
      if (ports[p] && transmit) begin
        tx_lenient_from[p].push(from);
        tx_lenient_to[p].push(to);
      end
    end
  endtask

  // bounded waits on a condition
  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ns(real delay);
    #(delay);
  endtask

  // PCS encoder per receive port
  for (genvar p = 0; p < PORTS; p++) begin : g_encoder
    initial begin
      byte unsigned stream_byte[$];
      bit stream_ctrl[$];
      frame pending[$];
      frame starting[$];
      frame f;
      longint head;
      longint tail;
      longint next_start;
      int deficit;
      longint start;
      logic [63:0] data;
      logic [7:0] ctrl;
      pcs_rx_data[p] = {8{PCS_IDLE}};
      pcs_rx_ctrl[p] = 8'hFF;
      wait (started);
      head = 0;
      tail = 0;
      next_start = 0;
      deficit = 0;
      forever begin
        @(posedge rx_clk[p]);

        // words driven at the last edge are sampled now
        while (starting.size() > 0) begin
          f = starting.pop_front();
          f.sample_time = $realtime;
          f.ref_time = $realtime + ((f.start_position % 8 == 4) ? LANE4_OFFSET_NS : 0.0);
          rx_expected[p].push(f);
          rx_sent[p].push(f);
        end

        // fill the byte stream
        while (stream_byte.size() < 8) begin
          if (rx_plan[p].size() > 0) begin
            f = rx_plan[p].pop();
            start = tail + f.gap_before;
            if (start < next_start) begin
              start = next_start;
            end else begin
              deficit = 0;
            end
            start = (start + 3) / 4 * 4;
            if (f.lane >= 0) begin
              while (start % 8 != f.lane) begin
                start += 4;
              end
            end
            while (tail < start) begin
              stream_byte.push_back(PCS_IDLE);
              stream_ctrl.push_back(1'b1);
              tail++;
            end
            stream_byte.push_back(PCS_START);
            stream_ctrl.push_back(1'b1);
            repeat (6) begin
              stream_byte.push_back(PREAMBLE);
              stream_ctrl.push_back(1'b0);
            end
            stream_byte.push_back(SFD);
            stream_ctrl.push_back(1'b0);
            for (int k = 0; k < f.bytes.size(); k++) begin
              if (k == f.error_at) begin
                stream_byte.push_back(PCS_ERROR);
                stream_ctrl.push_back(1'b1);
              end else begin
                stream_byte.push_back(f.bytes[k]);
                stream_ctrl.push_back(1'b0);
              end
            end
            stream_byte.push_back(PCS_TERMINATE);
            stream_ctrl.push_back(1'b1);
            f.start_position = start;
            f.end_position = start + 8 + f.bytes.size();
            tail = f.end_position + 1;
            next_start = start + 4 * burst_slots(f.bytes.size(), deficit);
            pending.push_back(f);
          end else begin
            stream_byte.push_back(PCS_IDLE);
            stream_ctrl.push_back(1'b1);
            tail++;
          end
        end

        // one word on the wire
        for (int k = 0; k < 8; k++) begin
          data[8*k +: 8] = stream_byte.pop_front();
          ctrl[k] = stream_ctrl.pop_front();
        end
        // the word changes half a cycle away from the sampling edge, so no simulator can order it against that edge
        @(negedge rx_clk[p]);
        pcs_rx_data[p] = data;
        pcs_rx_ctrl[p] = ctrl;
        while (pending.size() > 0 && pending[0].start_position < head + 8) begin
          starting.push_back(pending.pop_front());
        end
        head += 8;
      end
    end
  end

  // PCS decoder per transmit port, sampled between edges
  typedef enum {WIRE_IDLE, WIRE_PREAMBLE, WIRE_DATA, WIRE_ABORTED} wire_state_t;

  longint tx_cycle;
  int burst_starts [PORTS];

  always @(posedge tx_clk) begin
    tx_cycle <= tx_cycle + 1;
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_decoder
    initial begin
      wire_state_t state;
      real launch_time;
      longint cycle;
      longint position;
      longint start_position;
      longint previous_end;
      longint burst_next;
      int burst_deficit;
      int preamble_count;
      bit aborted;
      byte unsigned bytes[$];
      real start_time;
      real start_launch;
      byte unsigned value;
      bit is_control;
      state = WIRE_IDLE;
      cycle = 0;
      wait (started);
      previous_end = -1000;
      burst_next = -1;
      burst_deficit = 0;
      forever begin
        @(posedge tx_clk);
        launch_time = $realtime;
        cycle++;
        @(negedge tx_clk);
        if (!tx_rst_n || !core_rst_n) begin
          state = WIRE_IDLE;
          burst_next = -1;
          continue;
        end
        for (int k = 0; k < 8; k++) begin
          value = pcs_tx_data[p][8*k +: 8];
          is_control = pcs_tx_ctrl[p][k];
          position = cycle * 8 + k;
          if ($isunknown(pcs_tx_data[p][8*k +: 8]) || $isunknown(pcs_tx_ctrl[p][k])) begin
            fail("pcs_tx_unknown", $sformatf("port %0d lane %0d is unknown", p, k));
            state = WIRE_IDLE;
            continue;
          end
          case (state)
            WIRE_IDLE: begin
              if (is_control && value == PCS_START) begin
                if (position - previous_end < MIN_GAP_BYTES) begin
                  fail("pcs_tx_gap", $sformatf("port %0d gap of %0d bytes", p, position - previous_end));
                end
                start_position = position;
                start_launch = launch_time;
                start_time = launch_time + ((k == 4) ? LANE4_OFFSET_NS : 0.0);
                preamble_count = 0;
                bytes.delete();
                aborted = 0;
                state = WIRE_PREAMBLE;
              end else if (!(is_control && value == PCS_IDLE)) begin
                fail("pcs_tx_idle", $sformatf("port %0d lane %0d carries %02h (control %0d) between frames", p, k, value, is_control));
              end
            end
            WIRE_PREAMBLE: begin
              preamble_count++;
              if (is_control || value != ((preamble_count == 7) ? SFD : PREAMBLE)) begin
                fail("pcs_tx_preamble", $sformatf("port %0d preamble byte %0d is %02h", p, preamble_count, value));
                state = WIRE_IDLE;
              end else if (preamble_count == 7) begin
                state = WIRE_DATA;
              end
            end
            WIRE_DATA: begin
              if (!is_control) begin
                bytes.push_back(value);
              end else if (value == PCS_TERMINATE) begin
                previous_end = position;
                transmit_frame(p, bytes, start_position, start_time, start_launch, 0, burst_next, burst_deficit);
                state = WIRE_IDLE;
              end else if (value == PCS_ERROR) begin
                state = WIRE_ABORTED;
              end else begin
                fail("pcs_tx_inside", $sformatf("port %0d control %02h inside a frame", p, value));
                state = WIRE_IDLE;
              end
            end
            WIRE_ABORTED: begin
              if (is_control && value == PCS_TERMINATE) begin
                previous_end = position;
                transmit_frame(p, bytes, start_position, start_time, start_launch, 1, burst_next, burst_deficit);
                state = WIRE_IDLE;
              end else if (!(is_control && value == PCS_ERROR)) begin
                fail("pcs_tx_abort", $sformatf("port %0d byte %02h after /E/ instead of /T/", p, value));
                state = WIRE_IDLE;
              end
            end
          endcase
        end
      end
    end
  end

  // a frame seen on a transmit port
  function automatic void transmit_frame(int p, byte unsigned bytes[$], longint start_position, real start_time,
                                         real launch_time, bit aborted, inout longint burst_next, inout int burst_deficit);
    frame offered;
    frame seen;
    int serial;
    int tag_port;
    byte_queue_t expected;
    logic [63:0] correction_out;
    real reported;
    real residence_mod;
    real error;
    real latency;

    // burst spacing with the deficit idle count
    if (burst_next >= 0 && start_position < burst_next) begin
      fail("burst_spacing", $sformatf("port %0d frame at byte %0d before the burst slot at %0d", p, start_position, burst_next));
    end
    if (burst_next < 0 || start_position != burst_next) begin
      burst_deficit = 0;
      burst_starts[p]++;
    end
    burst_next = aborted ? -1 : start_position + 4 * burst_slots(bytes.size(), burst_deficit);

    seen = new();
    seen.bytes = bytes;
    seen.start_position = start_position;
    seen.ref_time = start_time;
    seen.sample_time = launch_time;
    seen.port = p;
    seen.expect_abort = aborted;

    serial = mac_serial(bytes, TAG_TRANSMIT, tag_port);
    if (bytes.size() >= 12 && {bytes[6], bytes[7], bytes[8], bytes[9], bytes[10], bytes[11]} == ENGINE_MAC) begin
      engine_frame(p, seen);
      return;
    end
    if (serial < 0 || tag_port != p) begin
      if (aborted && tx_expected[p].size() > 0 && (tx_expected[p].at(0).may_abort || tx_expected[p].at(0).expect_abort || tx_lenient(p, tx_expected[p].at(0).accept_time))) begin
        void'(tx_expected[p].pop());
        return;
      end
      fail("tx_unknown_frame", $sformatf("port %0d sent %0d bytes that no source offered (aborted %0d)", p, bytes.size(), aborted));
      return;
    end

    // match the offered frame by serial
    offered = null;
    while (tx_expected[p].size() > 0) begin
      offered = tx_expected[p].pop();
      if (offered.serial == serial) begin
        break;
      end
      if (!offered.may_drop && !offered.expect_abort && !tx_lenient(p, offered.accept_time)) begin
        fail("tx_missing", $sformatf("port %0d frame %0d (%s) never left", p, offered.serial, offered.kind));
      end
      offered = null;
    end
    if (offered == null) begin
      fail("tx_order", $sformatf("port %0d frame %0d left but was not expected", p, serial));
      return;
    end

    if (aborted) begin
      if (!offered.expect_abort && !offered.may_abort && !tx_lenient(p, offered.accept_time)) begin
        fail("tx_abort", $sformatf("port %0d frame %0d (%s) aborted with /E/", p, serial, offered.kind));
      end
      return;
    end
    if (offered.expect_abort) begin
      fail("tx_no_abort", $sformatf("port %0d frame %0d should have been aborted", p, serial));
    end

    // contents and correction
    offered.start_position = start_position;
    offered.ref_time = start_time;
    offered.sample_time = launch_time;
    tx_wire[p].push(offered);
    correction_out = '0;
    if (offered.is_event && !offered.is_truncated && offered.timed && bytes.size() >= offered.cf_offset + 8) begin
      correction_out = get_field(bytes, offered.cf_offset, 8);
    end
    if (offered.is_event && !offered.is_truncated && !offered.timed) begin
      fail("tx_time_invalid", $sformatf("port %0d event frame %0d left while time was not valid", p, serial));
    end
    expected = expected_egress(offered, correction_out);

    // a frame cut inside its PTP header may have the bytes present and the UDP checksum rewritten, but its FCS
    // stays good exactly when it came good (interface, PTP processing)
    if (offered.is_truncated && offered.cf_offset >= 8 && bytes.size() == expected.size()) begin
      if (fcs_good(bytes) != fcs_good(offered.bytes)) begin
        fail("tx_fcs", $sformatf("port %0d frame %0d (%s) left with its FCS %s", p, serial, offered.kind,
                                 fcs_good(offered.bytes) ? "bad" : "good"));
      end
      for (int k = 0; k < bytes.size(); k++) begin
        if (k >= offered.cf_offset - 8 || (offered.is_udp && k >= offered.checksum_offset && k < offered.checksum_offset + 2)) begin
          expected[k] = bytes[k];
        end
      end
    end

    if (bytes.size() != expected.size()) begin
      fail("tx_length", $sformatf("port %0d frame %0d (%s) has %0d bytes, expected %0d", p, serial, offered.kind, bytes.size(), expected.size()));
    end else begin
      for (int k = 0; k < bytes.size(); k++) begin
        if (bytes[k] != expected[k]) begin
          fail("tx_data", $sformatf("port %0d frame %0d (%s) byte %0d is %02h, expected %02h", p, serial, offered.kind, k, bytes[k], expected[k]));
          break;
        end
      end
    end

    // egress time reported through the correction field
    if (offered.is_event && !offered.is_truncated && offered.timed && clock_model.valid) begin
      reported = correction_ns(correction_out - offered.correction) + clock_model.relative_ts(offered.ts);
      if (offered.msg_type == MSG_SYNC) begin
        reported -= real'(offered.link_delay) / 65536.0;
      end
      // only the nanoseconds of _ts are read, so the residence is expected modulo one second. within the
      // timestamp bound of a whole second either side of the wrap is accepted.
      error = reported - clock_model.at(start_time);
      residence_mod = clock_model.at(start_time) - clock_model.relative_ts(offered.ts);
      error += 1.0e9 * $floor(residence_mod / 1.0e9);
      residence_mod -= 1.0e9 * $floor(residence_mod / 1.0e9);
      if (residence_mod < TIMESTAMP_BOUND || residence_mod > 1.0e9 - TIMESTAMP_BOUND) begin
        error -= 1.0e9 * $floor(error / 1.0e9 + 0.5);
      end
      egress_error[p].add(error);
      if (check_bounds && (error > TIMESTAMP_BOUND || error < -TIMESTAMP_BOUND)) begin
        fail("egress_error", $sformatf("port %0d frame %0d (%s) egress error %0.3f ns", p, serial, offered.kind, error));
      end
    end

    // acceptance to start of frame
    if (offered.accept_time > 0.0) begin
      latency = launch_time - offered.accept_time;
      transmit_latency[p].add(start_time - offered.accept_time);
      tx_latency_count++;
      if (latency > tx_latency_worst) begin
        tx_latency_worst = latency;
      end
      if (latency > 9.0 * core_period + 5.0 * tx_period() + 0.001) begin
        fail("tx_latency", $sformatf("port %0d frame %0d /S/ %0.3f ns after acceptance", p, serial, latency));
      end
    end
  endfunction

  // fabric sink per receive port
  for (genvar p = 0; p < PORTS; p++) begin : g_sink
    initial begin
      byte unsigned bytes[$];
      logic [79:0] ts;
      logic [31:0] link_delay;
      real word_time[$];
      bit in_frame;
      bit take;
      bit valid;
      bit waiting;
      logic [73:0] held_word;
      logic [63:0] data;
      logic [7:0] keep;
      logic last;
      logic error_mark;
      logic [3:0] flags;
      fab_rx_ready[p] = 1'b0;
      in_frame = 0;
      waiting = 0;
      wait (started);
      forever begin
        // inputs change and outputs are sampled half a cycle away from the edge that acts on them
        @(negedge core_clk);
        valid = fab_rx_valid[p] === 1'b1;
        data = fab_rx_data[p];
        keep = fab_rx_keep[p];
        last = fab_rx_last[p];
        error_mark = fab_rx_error[p];
        flags = fab_rx_flags[p];
        if (waiting && core_rst_n === 1'b1 && core_settle >= 6 && (!valid || {data, keep, last, error_mark} !== held_word)) begin
          fail("rx_handshake", $sformatf("port %0d valid dropped or word changed before ready", p));
        end
        if (rx_ready_hold[p]) begin
          fab_rx_ready[p] = 1'b0;
        end else begin
          fab_rx_ready[p] = ($urandom_range(1, 100) <= rx_ready_percent[p]);
        end
        take = valid && fab_rx_ready[p] && core_rst_n === 1'b1;
        waiting = valid && !fab_rx_ready[p];
        held_word = {data, keep, last, error_mark};
        if (valid && fab_rx_ready[p] && core_rst_n === 1'b0 && core_held_at_core >= CLOSE_EDGES) begin
          fail("rx_reset_handshake", $sformatf("port %0d fabric word taken while core reset is asserted", p));
        end
        if (take) begin
          if ($isunknown({data, keep, last, error_mark})) begin
            fail("rx_unknown", $sformatf("port %0d fabric word has unknown bits", p));
          end
          if (!in_frame) begin
            ts = fab_rx_ts[p];
            link_delay = fab_rx_link_delay[p];
            bytes.delete();
            word_time.delete();
            in_frame = 1;
          end
          word_time.push_back($realtime - core_period / 2.0);
          if (!last && keep != 8'hFF) begin
            fail("rx_keep", $sformatf("port %0d keep %02h before the last word", p, keep));
          end
          if (last && !error_mark && !(keep inside {8'h01, 8'h03, 8'h07, 8'h0F, 8'h1F, 8'h3F, 8'h7F, 8'hFF})) begin
            fail("rx_keep", $sformatf("port %0d last keep %02h", p, keep));
          end
          for (int k = 0; k < 8; k++) begin
            if (keep[k]) begin
              bytes.push_back(data[8*k +: 8]);
            end
          end
          if (last) begin
            frames_taken[p]++;
            receive_frame(p, bytes, ts, link_delay, flags, error_mark, word_time);
            in_frame = 0;
          end
        end
        if (core_rst_n !== 1'b1) begin
          in_frame = 0;
        end
      end
    end
  end

  // a frame delivered on a fabric receive port
  function automatic void receive_frame(int p, byte unsigned bytes[$], logic [79:0] ts, logic [31:0] link_delay,
                                        logic [3:0] flags, logic error_mark, real word_time[$]);
    frame f;
    int serial;
    int tag_port;
    int expected_flags;
    real ingress;
    real error;
    real limit;
    real complete;
    longint last_byte;
    serial = mac_serial(bytes, TAG_RECEIVE, tag_port);
    f = null;
    if (serial >= 0 && tag_port == p) begin
      while (rx_expected[p].size() > 0) begin
        f = rx_expected[p].pop();
        if (f.serial == serial) begin
          break;
        end
        if (!f.may_drop && !rx_lenient(p, f.ref_time)) begin
          fail("rx_missing", $sformatf("port %0d frame %0d (%s) was never delivered", p, f.serial, f.kind));
        end
        f = null;
      end
    end else if (rx_expected[p].size() > 0 && error_mark) begin
      f = rx_expected[p].pop();
    end
    if (f == null) begin
      fail("rx_unexpected", $sformatf("port %0d delivered %0d bytes (error %0d) that match no sent frame", p, bytes.size(), error_mark));
      return;
    end

    if (error_mark) begin
      f.error_seen = 1;
      if (!f.expect_error && !f.may_error && !rx_lenient(p, f.ref_time)) begin
        fail("rx_error_mark", $sformatf("port %0d frame %0d (%s) ended with _error", p, f.serial, f.kind));
      end
      return;
    end
    if (f.expect_error) begin
      fail("rx_no_error", $sformatf("port %0d frame %0d (%s) should end with _error", p, f.serial, f.kind));
      return;
    end
    f.delivered = 1;
    f.delivered_ts = ts;
    rx_delivered[p].push(f);
    if (f.is_ptp && !f.is_truncated && f.msg_type == MSG_PDELAY_RESP && f.domain == domain_number) begin
      responses_delivered[p]++;
    end
    if (f.peer_response) begin
      peer_response_seen(p, f);
    end

    // contents
    if (bytes.size() != f.bytes.size()) begin
      fail("rx_length", $sformatf("port %0d frame %0d (%s) has %0d bytes, sent %0d", p, f.serial, f.kind, bytes.size(), f.bytes.size()));
    end else begin
      for (int k = 0; k < bytes.size(); k++) begin
        if (bytes[k] != f.bytes[k]) begin
          fail("rx_data", $sformatf("port %0d frame %0d (%s) byte %0d is %02h, sent %02h", p, f.serial, f.kind, k, bytes[k], f.bytes[k]));
          break;
        end
      end
    end

    // flags
    expected_flags = 0;
    if (f.is_event && !f.is_truncated) begin
      expected_flags |= 1 << FLAG_EVENT;
    end
    if (f.is_ptp && !f.is_truncated && is_pdelay_type(f.msg_type)) begin
      expected_flags |= 1 << FLAG_PDELAY;
    end
    if (f.is_ptp && !f.is_truncated && f.msg_type == MSG_SYNC && p != PORT_I && sync_enable) begin
      expected_flags |= 1 << pairing.arrive(f.source_port, f.sequence_id, p, f.ref_time, sync_expiry_ns);
      stats_model(p, f);
    end
    if (flags != 4'(expected_flags)) begin
      fail("rx_flags", $sformatf("port %0d frame %0d (%s) flags %04b, expected %04b", p, f.serial, f.kind, flags, 4'(expected_flags)));
    end

    // link delay sideband
    if (link_delay_exact[p] && link_delay != link_delay_expected[p]) begin
      fail("rx_link_delay", $sformatf("port %0d frame %0d link delay %08h, expected %08h", p, f.serial, link_delay, link_delay_expected[p]));
    end

    // ingress timestamp
    if (clock_model.valid && time_valid_expected && f.ref_time > clock_model.anchor_time) begin
      ingress = clock_model.relative_ts(ts);
      error = ingress - clock_model.at(f.ref_time);
      ingress_error[p].add(error);
      if (check_bounds && (error > TIMESTAMP_BOUND || error < -TIMESTAMP_BOUND)) begin
        fail("ingress_error", $sformatf("port %0d frame %0d (%s) ingress error %0.3f ns", p, f.serial, f.kind, error));
      end
    end

    // per word latency from the receive edge that completes the word
    if (check_word_latency) begin
      limit = 3.0 * rx_period(p) + 6.0 * core_period + 0.001;
      for (int w = 0; w < word_time.size(); w++) begin
        last_byte = f.start_position + 8 + ((8 * w + 7 < f.bytes.size()) ? 8 * w + 7 : f.bytes.size() - 1);
        complete = f.sample_time + real'(last_byte / 8 - f.start_position / 8) * rx_period(p);
        receive_latency[p].add(word_time[w] - complete);
        if (word_time[w] - complete > limit) begin
          fail("rx_word_latency", $sformatf("port %0d frame %0d (%0d bytes, lane %0d) word %0d left %0.3f ns after its receive edge",
                                            p, f.serial, f.bytes.size(), f.start_position % 8, w, word_time[w] - complete));
        end
      end
    end
  endfunction

  // fabric source per transmit port
  for (genvar p = 0; p < PORTS; p++) begin : g_source
    initial begin
      frame f;
      int word;
      int stall;
      bit accepted;
      bit ready;
      fab_tx_valid[p] = 1'b0;
      accepted = 0;
      fab_tx_data[p] = '0;
      fab_tx_keep[p] = '0;
      fab_tx_last[p] = 1'b0;
      fab_tx_error[p] = 1'b0;
      fab_tx_ts[p] = '0;
      fab_tx_link_delay[p] = '0;
      f = null;
      word = 0;
      stall = 0;
      wait (started);
      forever begin
        // inputs change and outputs are sampled half a cycle away from the edge that acts on them
        @(negedge core_clk);
        if (accepted) begin
          if (word == 0) begin
            f.accept_time = $realtime - core_period / 2.0;
            f.timed = time_valid_expected;
            if (!f.silent) begin
              tx_expected[p].push(f);
            end
          end
          f.last_accept_time = $realtime - core_period / 2.0;
          if (word == f.stall_after_word) begin
            stall = f.stall_cycles;
          end
          word++;
          if (word == f.words()) begin
            f = null;
          end
        end
        if (f == null && tx_plan[p].size() > 0 && tx_offer[p]) begin
          f = tx_plan[p].pop();
          word = 0;
        end
        source_idle[p] = (f == null);
        ready = fab_tx_ready[p] === 1'b1;
        if (f != null && stall == 0 && (word > 0 || fab_tx_valid[p] || $urandom_range(1, 100) > tx_bubble_percent[p])) begin
          drive_word(p, f, word);
          fab_tx_valid[p] = 1'b1;
        end else begin
          fab_tx_valid[p] = 1'b0;
          if (stall > 0) begin
            stall--;
          end
        end
        accepted = fab_tx_valid[p] && ready && f != null;
        if (accepted && ((core_rst_n === 1'b0 && core_held_at_core >= CLOSE_EDGES) || (tx_rst_n === 1'b0 && tx_held_at_core >= CLOSE_EDGES))) begin
          fail("tx_reset_handshake", $sformatf("port %0d fabric word accepted while a reset behind it is asserted", p));
        end
      end
    end
  end

  task automatic drive_word(int p, frame f, int word);
    logic [63:0] data;
    logic [7:0] keep;
    data = '0;
    keep = '0;
    for (int k = 0; k < 8; k++) begin
      if (8 * word + k < f.bytes.size()) begin
        data[8*k +: 8] = f.bytes[8 * word + k];
        keep[k] = 1'b1;
      end
    end
    fab_tx_data[p] = data;
    fab_tx_keep[p] = keep;
    fab_tx_last[p] = (word == f.words() - 1);
    fab_tx_error[p] = (word == f.words() - 1) && f.fabric_error;
    fab_tx_ts[p] = f.ts;
    fab_tx_link_delay[p] = f.link_delay;
  endtask

  // fabric and AXI rules
  for (genvar p = 0; p < PORTS; p++) begin : g_rules
    for (genvar k = 1; k < 8; k++) begin : g_lane
      if (k != 4) begin : g_check
        start_lane_rule: assert property (@(negedge tx_clk) disable iff (tx_rst_n !== 1'b1)
                                          !(pcs_tx_ctrl[p][k] && pcs_tx_data[p][8*k +: 8] == PCS_START))
          else fail("pcs_tx_start_lane", $sformatf("port %0d start in lane %0d", p, k));
      end
    end
  end

  // AXI4-Lite master; one process drives the bus and tasks queue their transfers to it
  class axi_request;
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [1:0] response;
    bit done;
  endclass

  axi_request axi_queue [$];
  int axi_bready_delay;

  initial begin : axi_master
    axi_request request;
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    int cycles;
    int delay;
    bit seen;
    bit valid_now;
    logic [33:0] payload;
    logic [33:0] held_payload;
    forever begin
      @(posedge cfg_clk);
      if (axi_queue.size() == 0) begin
        continue;
      end
      request = axi_queue.pop_front();
      request.response = 2'bxx;
      address_done = 0;
      data_done = request.write ? 0 : 1;

      // every AXI input changes half a cycle away from the edge that samples it
      @(negedge cfg_clk);
      if (request.write) begin
        axi_awaddr = request.address;
        axi_awvalid = 1'b1;
        axi_wdata = request.data;
        axi_wstrb = request.strobe;
        axi_wvalid = 1'b1;
      end else begin
        axi_araddr = request.address;
        axi_arvalid = 1'b1;
      end
      cycles = 0;
      while (!(address_done && data_done) && cycles <= AXI_TIMEOUT) begin
        address_taken = (axi_awvalid && axi_awready === 1'b1) || (axi_arvalid && axi_arready === 1'b1);
        data_taken = axi_wvalid && axi_wready === 1'b1;
        if ((address_taken || data_taken) && cfg_rst_n === 1'b0 && cfg_held_at_cfg >= CLOSE_EDGES) begin
          fail("axi_reset_handshake", "AXI request accepted while cfg reset is asserted");
        end
        if (address_taken && core_rst_n === 1'b0 && core_held_at_cfg >= CLOSE_EDGES) begin
          fail("axi_reset_handshake", "AXI address accepted while core reset is asserted");
        end
        @(negedge cfg_clk);
        if (address_taken) begin
          address_done = 1;
          axi_awvalid = 1'b0;
          axi_arvalid = 1'b0;
        end
        if (data_taken) begin
          data_done = 1;
          axi_wvalid = 1'b0;
        end
        cycles++;
      end
      if (!(address_done && data_done)) begin
        fail("axi_timeout", $sformatf("%s of %04h not accepted", request.write ? "write" : "read", request.address));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
        request.done = 1;
        continue;
      end

      // response, with the ready held back for a random number of cycles
      delay = $urandom_range(0, axi_bready_delay);
      cycles = 0;
      seen = 0;
      forever begin
        valid_now = request.write ? axi_bvalid === 1'b1 : axi_rvalid === 1'b1;
        payload = request.write ? {32'd0, axi_bresp} : {axi_rresp, axi_rdata};
        if (seen && cfg_settle >= 6 && (!valid_now || payload !== held_payload)) begin
          fail("axi_rules", $sformatf("%s dropped or changed before its ready", request.write ? "bvalid" : "rvalid"));
        end
        if (valid_now) begin
          seen = 1;
          held_payload = payload;
        end
        if (cycles >= delay) begin
          axi_bready = request.write;
          axi_rready = !request.write;
        end
        if (valid_now && (axi_bready || axi_rready)) begin
          request.response = request.write ? axi_bresp : axi_rresp;
          request.data = axi_rdata;
          break;
        end
        cycles++;
        if (cycles > AXI_TIMEOUT) begin
          fail("axi_timeout", $sformatf("%s of %04h got no response", request.write ? "write" : "read", request.address));
          break;
        end
        @(negedge cfg_clk);
      end
      @(negedge cfg_clk);
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      request.done = 1;
    end
  end

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
    axi_request request;
    request = new();
    request.write = 1;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    axi_queue.push_back(request);
    while (!request.done) begin
      @(posedge cfg_clk);
    end
    response = request.response;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_request request;
    request = new();
    request.address = address;
    axi_queue.push_back(request);
    while (!request.done) begin
      @(posedge cfg_clk);
    end
    data = request.data;
    response = request.response;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    axi_request request;
    request = new();
    request.write = 1;
    request.address = address;
    request.data = data;
    request.strobe = 4'hF;
    axi_queue.push_back(request);
    while (!request.done) begin
      @(posedge cfg_clk);
    end
    check_response(request);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    axi_request request;
    request = new();
    request.address = address;
    axi_queue.push_back(request);
    while (!request.done) begin
      @(posedge cfg_clk);
    end
    check_response(request);
    data = request.data;
  endtask

  function automatic void check_response(axi_request request);
    if (request.response !== RESP_OKAY) begin
      fail("axi_response", $sformatf("%s of %04h answered %02b", request.write ? "write" : "read", request.address, request.response));
    end
    if (!request.write && $isunknown(request.data)) begin
      fail("axi_unknown", $sformatf("read of %04h returned %08h", request.address, request.data));
    end
  endfunction

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail("register", $sformatf("%s (%04h) reads %08h, expected %08h under mask %08h", name, address, data, expected, mask));
    end
  endtask

  // values that a core reset sets from the grade, read before software writes them
  task automatic check_reset_increment(string what);
    logic [31:0] frac;
    logic [31:0] ns;
    logic [31:0] active_frac;
    logic [31:0] active_ns;
    read_register(REG_INCREMENT_FRAC, frac);
    read_register(REG_INCREMENT_NS, ns);
    read_register(REG_ACTIVE_INCREMENT_FRAC, active_frac);
    read_register(REG_ACTIVE_INCREMENT_NS, active_ns);
    if ({ns[3:0], frac} !== increment_at_reset || {active_ns[3:0], active_frac} !== increment_at_reset) begin
      fail("reset_increment", $sformatf("%s: INCREMENT %09h and ACTIVE_INCREMENT %09h, expected %09h at %0.6f ns", what,
                                        {ns[3:0], frac}, {active_ns[3:0], active_frac}, increment_at_reset, core_period));
    end
  endtask

  task automatic check_reset_ticks(string what);
    logic [31:0] interval;
    logic [31:0] expiry;
    read_register(REG_PDELAY_INTERVAL, interval);
    read_register(REG_SYNC_EXPIRY, expiry);
    if (interval !== pdelay_interval_at_reset || expiry !== sync_expiry_at_reset) begin
      fail("reset_ticks", $sformatf("%s: PDELAY_INTERVAL %0d and SYNC_EXPIRY %0d, expected %0d and %0d ticks of %0.3f ns", what,
                                    interval, expiry, pdelay_interval_at_reset, sync_expiry_at_reset, 1024.0 * core_period));
    end
  endtask

  // resets
  task automatic reset_all();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    rx_rst_n = '0;
    repeat (8) @(posedge tx_clk);
    fork
      begin
        #(real'($urandom_range(0, 3000)) / 1000.0);
        core_rst_n = 1'b1;
      end
      begin
        #(real'($urandom_range(0, 3000)) / 1000.0);
        cfg_rst_n = 1'b1;
      end
      begin
        #(real'($urandom_range(0, 3000)) / 1000.0);
        tx_rst_n = 1'b1;
      end
      begin
        #(real'($urandom_range(0, 3000)) / 1000.0);
        rx_rst_n = '1;
      end
    join
    repeat (4) @(posedge core_clk);
  endtask

  // block set-up as software does it
  logic [47:0] load_sec;
  logic [29:0] load_ns;
  logic [35:0] increment_stage;
  logic [7:0] domain_number;
  logic [31:0] sync_expiry_units;
  logic [31:0] pdelay_interval_units;

  task automatic wait_core_ready();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      read_register(REG_STATUS, status);
      tries++;
      if (tries > 200) begin
        fail("core_ready", "STATUS.core_ready never set");
        return;
      end
    end while (status[0] !== 1'b1);
  endtask

  task automatic write_control(bit arm);
    logic [31:0] control;
    control = '0;
    control[2:0] = port_enabled;
    control[6:4] = pdelay_enabled;
    control[CONTROL_SYNC_ENABLE] = sync_enable;
    control[CONTROL_LOAD_ARM] = arm;
    write_register(REG_CONTROL, control);
  endtask

  task automatic program_block(bit use_table, bit arm);
    logic [15:0] address [$];
    logic [31:0] value [$];
    logic [31:0] control;
    logic [31:0] data;
    control = '0;
    control[2:0] = port_enabled;
    control[6:4] = pdelay_enabled;
    control[CONTROL_SYNC_ENABLE] = sync_enable;
    control[CONTROL_LOAD_ARM] = arm;
    sync_expiry_ns = 1024.0 * core_period * real'(sync_expiry_units);
    address = '{REG_CLOCK_IDENTITY_HIGH, REG_CLOCK_IDENTITY_LOW, REG_DOMAIN, REG_SYNC_EXPIRY, REG_PDELAY_INTERVAL,
                REG_INCREMENT_FRAC, REG_INCREMENT_NS, REG_LOAD_SEC_HIGH, REG_LOAD_SEC_LOW, REG_LOAD_NS};
    value = '{CLOCK_IDENTITY[63:32], CLOCK_IDENTITY[31:0], {24'd0, domain_number}, sync_expiry_units, pdelay_interval_units,
              increment_stage[31:0], {28'd0, increment_stage[35:32]}, {16'd0, load_sec[47:32]}, load_sec[31:0], {2'd0, load_ns}};
    if (use_table && (COMPENSATION_PERIOD_NS - core_period > 1.0e-5 * core_period || core_period - COMPENSATION_PERIOD_NS > 1.0e-5 * core_period)) begin
      fail("compensation_period", $sformatf("the compensation table was measured at %0.6f ns, the core period is %0.6f ns",
                                            COMPENSATION_PERIOD_NS, core_period));
    end
    for (int p = 0; p < PORTS; p++) begin
      ingress_comp[p] = use_table ? INGRESS_COMPENSATION[p] : 32'd0;
      egress_comp[p] = use_table ? EGRESS_COMPENSATION[p] : 32'd0;
      address.push_back(port_register(p, PORT_INGRESS_COMP));
      value.push_back(ingress_comp[p]);
      address.push_back(port_register(p, PORT_EGRESS_COMP));
      value.push_back(egress_comp[p]);
    end
    address.push_back(REG_CONTROL);
    value.push_back(control);

    // write every register, then read each back
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    for (int k = 0; k < address.size(); k++) begin
      write_register(address[k], value[k]);
    end
    for (int k = 0; k < address.size(); k++) begin
      read_register(address[k], data);
      if (data !== value[k]) begin
        fail("register", $sformatf("register %04h reads %08h after writing %08h", address[k], data, value[k]));
      end
    end
  endtask

  // one fab_time_load pulse; the loaded value holds from the edge after the one that samples the pulse
  task automatic pulse_time_load(bit armed, output real capture_instant);
    real sampled;
    @(negedge core_clk);
    fab_time_load = 1'b1;
    sampled = $realtime + core_period / 2.0;
    @(negedge core_clk);
    fab_time_load = 1'b0;
    capture_instant = sampled;
    if (armed) begin
      clock_model.load(sampled + core_period, core_period, increment_stage, longint'(load_sec), longint'(load_ns));
      time_valid_expected = 1;
    end
  endtask

  function automatic void model_reset();
    pairing = new();
    stats_count.delete();
    stats_sum.delete();
    stats_square.delete();
    stats_low.delete();
    stats_high.delete();
    for (int p = 0; p < PORTS; p++) begin
      model_samples[p].clear();
      engine_sequence[p] = -1;
      engine_requests[p].clear();
      engine_answers[p].clear();
      peer_requests[p].clear();
      peer_correction_mode[p] = 0;
      link_delay_expected[p] = '0;
      responses_delivered[p] = 0;
    end
  endfunction

  task automatic bring_up(bit use_table);
    real capture_instant;
    model_reset();
    reset_all();
    wait_core_ready();
    if (log.failures > 0) begin
      note("the block never became ready, so the test stops here");
      finish_run();
    end
    // the reset values are not read here. Reads would move the traffic of the workload and calibration runs,
    // and the calibration run must still give the committed compensation table
    program_block(use_table, 1);
    pulse_time_load(1, capture_instant);
    wait_core_cycles(4);
    expect_register(REG_STATUS, 32'h3, 32'h3, "STATUS after the time load");
    expect_register(REG_ACTIVE_INCREMENT_FRAC, increment_stage[31:0], 32'hFFFF_FFFF, "ACTIVE_INCREMENT_FRAC");
    expect_register(REG_ACTIVE_INCREMENT_NS, {28'd0, increment_stage[35:32]}, 32'h0000_000F, "ACTIVE_INCREMENT_NS");
  endtask

  // traffic
  function automatic encapsulation random_shape();
    encapsulation shape;
    int choice;
    choice = $urandom_range(0, 9);
    case (choice)
      0: shape = new(0, 0, 0, 0);
      1: shape = new(1, 0, 0, 0);
      2: shape = new(2, 0, 0, 0);
      3: shape = new(0, 1, 0, 0);
      4: shape = new(1, 1, 0, 0);
      5: shape = new(0, 0, 1, 0);
      6: shape = new(0, 0, 1, $urandom_range(1, 10));
      7: shape = new(1, 0, 1, $urandom_range(0, 3));
      8: shape = new(2, 1, 0, 0);
      default: shape = new(0, 1, 1, $urandom_range(0, 2));
    endcase
    return shape;
  endfunction

  function automatic logic [79:0] master_identity(int port, int master);
    return {64'h001B_19FF_FE00_0000 | 64'(port << 8) | 64'(master), 16'h0001};
  endfunction

  // a receive frame: plain or PTP in a random encapsulation
  function automatic frame receive_traffic(int p, bit allow_pdelay_req);
    frame f;
    ptp_message message;
    int serial;
    int choice;
    int types[$];
    serial = serial_next++;
    choice = $urandom_range(0, 99);
    if (choice < 35) begin
      f = build_plain(64, tagged_mac(TAG_RECEIVE, p, serial), serial);
    end else begin
      types = '{MSG_SYNC, MSG_SYNC, MSG_DELAY_REQ, MSG_FOLLOW_UP, MSG_PDELAY_RESP, MSG_PDELAY_RESP_FOLLOW_UP, MSG_DELAY_RESP};
      if (allow_pdelay_req) begin
        types.push_back(MSG_PDELAY_REQ);
      end
      message = new(types[$urandom_range(0, types.size() - 1)]);
      message.source_port = master_identity(p, 1);
      message.sequence_id = 16'(serial);
      message.correction = {32'($urandom_range(0, 255)), $urandom()};
      message.body_timestamp = {48'd12345, 32'($urandom_range(0, 999_999_999))};
      message.requesting_port = {64'h0011_22FF_FE33_4455, 16'd7};
      message.two_step = $urandom_range(0, 1);
      f = build_ptp(message, random_shape(), tagged_mac(TAG_RECEIVE, p, serial));
    end
    f.serial = serial;
    f.port = p;
    return f;
  endfunction

  // a frame that the fabric offers for transmission, stamped as if another block received it
  function automatic frame transmit_traffic(int p, real age_ns);
    frame f;
    ptp_message message;
    int serial;
    int choice;
    int types[$];
    serial = serial_next++;
    choice = $urandom_range(0, 99);
    if (choice < 30) begin
      f = build_plain(64, tagged_mac(TAG_TRANSMIT, p, serial), serial);
    end else begin
      types = '{MSG_SYNC, MSG_SYNC, MSG_DELAY_REQ, MSG_PDELAY_REQ, MSG_PDELAY_RESP, MSG_FOLLOW_UP, MSG_PDELAY_RESP_FOLLOW_UP};
      message = new(types[$urandom_range(0, types.size() - 1)]);
      message.source_port = master_identity(p, 2);
      message.sequence_id = 16'(serial);
      message.correction = {32'($urandom_range(0, 255)), $urandom()};
      message.body_timestamp = {48'd54321, 32'($urandom_range(0, 999_999_999))};
      message.requesting_port = {64'h0011_22FF_FE33_4455, 16'd9};
      f = build_ptp(message, random_shape(), tagged_mac(TAG_TRANSMIT, p, serial));
    end
    f.serial = serial;
    f.port = p;
    f.ts = clock_model.timestamp_at($realtime - age_ns);
    f.link_delay = 32'($urandom_range(0, 600)) << 16 | 32'($urandom_range(0, 65535));
    return f;
  endfunction

  // waits until every planned and expected frame has been seen
  task automatic drain(real limit_ns, string what);
    real deadline;
    bit busy;
    deadline = $realtime + limit_ns;
    do begin
      wait_core_cycles(64);
      busy = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (rx_plan[p].size() > 0 || rx_expected[p].size() > 0 || tx_plan[p].size() > 0 || tx_expected[p].size() > 0) begin
          busy = 1;
        end
      end
    end while (busy && $realtime < deadline);
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < rx_expected[p].size(); k++) begin
        if (!rx_expected[p].at(k).may_drop && !rx_lenient(p, rx_expected[p].at(k).ref_time)) begin
          fail("rx_missing", $sformatf("%s: port %0d frame %0d (%s) was never delivered", what, p, rx_expected[p].at(k).serial, rx_expected[p].at(k).kind));
        end
      end
      for (int k = 0; k < tx_expected[p].size(); k++) begin
        if (!tx_expected[p].at(k).may_drop && !tx_lenient(p, tx_expected[p].at(k).accept_time)) begin
          fail("tx_missing", $sformatf("%s: port %0d frame %0d (%s) never left", what, p, tx_expected[p].at(k).serial, tx_expected[p].at(k).kind));
        end
      end
      if (tx_plan[p].size() > 0) begin
        fail("tx_stuck", $sformatf("%s: port %0d still offers %0d frames that were never accepted", what, p, tx_plan[p].size()));
      end
      if (rx_plan[p].size() > 0) begin
        fail("rx_stuck", $sformatf("%s: port %0d encoder still holds %0d frames", what, p, rx_plan[p].size()));
      end
      rx_expected[p].clear();
      tx_expected[p].clear();
      tx_plan[p].clear();
      rx_plan[p].clear();
    end
  endtask

  // line rate over the frames between a tenth of the run and the last one
  function automatic real receive_rate(int p);
    longint first;
    longint last;
    longint carried;
    int count;
    count = rx_sent[p].size();
    if (count < 20) begin
      return 0.0;
    end
    first = rx_sent[p].at(count / 10).start_position;
    last = rx_sent[p].at(count - 1).start_position;
    carried = 0;
    for (int k = 0; k < rx_delivered[p].size(); k++) begin
      if (rx_delivered[p].at(k).start_position >= first && rx_delivered[p].at(k).start_position < last) begin
        carried += rx_delivered[p].at(k).bytes.size() + 20;
      end
    end
    return 100.0 * real'(carried) / real'(last - first);
  endfunction

  function automatic real transmit_rate(int p);
    longint first;
    longint last;
    longint carried;
    int count;
    count = tx_wire[p].size();
    if (count < 20) begin
      return 0.0;
    end
    first = tx_wire[p].at(count / 10).start_position;
    last = tx_wire[p].at(count - 1).start_position;
    carried = 0;
    for (int k = count / 10; k < count - 1; k++) begin
      carried += tx_wire[p].at(k).bytes.size() + 20;
    end
    return 100.0 * real'(carried) / real'(last - first);
  endfunction


  task automatic clear_statistics();
    for (int p = 0; p < PORTS; p++) begin
      ingress_error[p] = new($sformatf("ingress_%s", port_names[p]));
      egress_error[p] = new($sformatf("egress_%s", port_names[p]));
      transmit_latency[p] = new($sformatf("tx_latency_%s", port_names[p]));
      receive_latency[p] = new($sformatf("rx_latency_%s", port_names[p]));
      rx_sent[p].clear();
      rx_delivered[p].clear();
      tx_wire[p].clear();
    end
  endtask

  // every counter of a port against what the monitors saw, in register order from RX_FRAMES
  typedef int port_counts_t [10];

  task automatic check_counters(int p, port_counts_t expected, string what);
    string names [10];
    names = '{"RX_FRAMES", "RX_DROPPED", "RX_OVERFLOW", "RX_EVENTS", "TX_FRAMES", "TX_ABORTS", "TX_BAD_FCS",
              "PDELAY_REQ_TX", "PDELAY_RESP_TX", "PDELAY_RESP_RX"};
    for (int k = 0; k < 10; k++) begin
      expect_register(port_register(p, PORT_RX_FRAMES + 16'(4 * k)), expected[k], 32'hFFFF_FFFF,
                      $sformatf("%s %s %s", what, names[k], port_names[p]));
    end
  endtask

  // sustained traffic on every port in both directions
  task automatic run_traffic(int frames_per_port, bit check_counts);
    int rx_events [PORTS];
    for (int p = 0; p < PORTS; p++) begin
      rx_events[p] = 0;
      for (int k = 0; k < frames_per_port; k++) begin
        rx_plan[p].push(receive_traffic(p, 0));
        if (rx_plan[p].at(k).is_event) begin
          rx_events[p]++;
        end
      end
    end
    for (int k = 0; k < frames_per_port; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        tx_plan[p].push(transmit_traffic(p, 200.0 + real'($urandom_range(0, 3000))));
      end
    end
    drain(real'(frames_per_port) * 80.0 + 20000.0, "traffic");
    if (check_counts) begin
      for (int p = 0; p < PORTS; p++) begin
        check_counters(p, '{frames_per_port, 0, 0, rx_events[p], frames_per_port, 0, 0, 0, 0, responses_delivered[p]}, "after traffic");
      end
      expect_register(REG_IRQ_STATUS, 32'h0, 32'hC, "IRQ_STATUS after traffic without loss");
    end
  endtask

  function automatic void print_timing(string prefix);
    for (int p = 0; p < PORTS; p++) begin
      $display("%s port %s ingress: %0d frames, mean %0.3f ns, range %0.3f to %0.3f ns", prefix, port_names[p],
               ingress_error[p].count, ingress_error[p].mean(), ingress_error[p].low, ingress_error[p].high);
      $display("%s port %s egress: %0d frames, mean %0.3f ns, range %0.3f to %0.3f ns", prefix, port_names[p],
               egress_error[p].count, egress_error[p].mean(), egress_error[p].low, egress_error[p].high);
    end
  endfunction

  // tests
  task automatic test_workload();
    real lowest_rate;
    real worst;
    real worst_mean;
    real rate;
    rx_ppm[0] = 100.0;
    rx_ppm[1] = -100.0;
    rx_ppm[2] = real'($urandom_range(0, 200)) - 100.0;
    tx_ppm = $urandom_range(0, 1) ? 100.0 : -100.0;
    for (int p = 0; p < PORTS; p++) begin
      rx_ready_percent[p] = 80;
    end
    bring_up(1);
    wait_ns(3000.0);
    clear_statistics();
    run_traffic(400, 1);

    lowest_rate = 100.0;
    worst = 0.0;
    worst_mean = 0.0;
    print_timing("workload");
    for (int p = 0; p < PORTS; p++) begin
      rate = receive_rate(p);
      $display("workload port %s receive line rate %0.3f %%", port_names[p], rate);
      if (rate < lowest_rate) lowest_rate = rate;
      rate = transmit_rate(p);
      $display("workload port %s transmit line rate %0.3f %%", port_names[p], rate);
      if (rate < lowest_rate) lowest_rate = rate;
      if (ingress_error[p].worst > worst) worst = ingress_error[p].worst;
      if (egress_error[p].worst > worst) worst = egress_error[p].worst;
      if ((ingress_error[p].mean() < 0 ? -ingress_error[p].mean() : ingress_error[p].mean()) > worst_mean) begin
        worst_mean = ingress_error[p].mean() < 0 ? -ingress_error[p].mean() : ingress_error[p].mean();
      end
      if ((egress_error[p].mean() < 0 ? -egress_error[p].mean() : egress_error[p].mean()) > worst_mean) begin
        worst_mean = egress_error[p].mean() < 0 ? -egress_error[p].mean() : egress_error[p].mean();
      end
      if (ingress_error[p].count == 0 || egress_error[p].count == 0) begin
        fail("workload_timestamps", $sformatf("port %s has %0d ingress and %0d egress timestamps", port_names[p], ingress_error[p].count, egress_error[p].count));
        worst = 1.0e6;
        worst_mean = 1.0e6;
      end
    end
    $display("FIGURE line_rate_pct %0.3f", lowest_rate);
    $display("FIGURE ts_error_ns %0.3f", worst);
    $display("FIGURE ts_mean_error_ns %0.3f", worst_mean);
    if (lowest_rate < 99.5) begin
      fail("line_rate", $sformatf("lowest line rate %0.3f %% is below 99.5 %%", lowest_rate));
    end
    if (worst_mean > MEAN_BOUND) begin
      fail("mean_error", $sformatf("mean timestamp error %0.3f ns is over %0.1f ns", worst_mean, MEAN_BOUND));
    end
  endtask

  task automatic test_calibration();
    int ingress_value;
    int egress_value;
    rx_ppm[0] = 30.0;
    rx_ppm[1] = -60.0;
    rx_ppm[2] = 90.0;
    tx_ppm = -40.0;
    check_bounds = 0;
    bring_up(0);
    wait_ns(3000.0);
    clear_statistics();
    run_traffic(300, 0);
    print_timing("calibration");
    for (int p = 0; p < PORTS; p++) begin
      if (ingress_error[p].count < 50 || egress_error[p].count < 50) begin
        fail("calibration", $sformatf("port %s gave %0d ingress and %0d egress samples", port_names[p], ingress_error[p].count, egress_error[p].count));
        continue;
      end
      ingress_value = int'($floor(-ingress_error[p].mean() * 65536.0 + 0.5));
      egress_value = int'($floor(-egress_error[p].mean() * 65536.0 + 0.5));
      $display("COMPENSATION %s %0d %0d", port_names[p], ingress_value, egress_value);
    end
  endtask

  // frame helpers
  function automatic frame rx_ptp(int p, ptp_message message, encapsulation shape);
    frame f;
    int serial;
    serial = serial_next++;
    f = build_ptp(message, shape, tagged_mac(TAG_RECEIVE, p, serial));
    f.serial = serial;
    f.port = p;
    return f;
  endfunction

  function automatic frame rx_plain(int p, int length);
    frame f;
    int serial;
    serial = serial_next++;
    f = build_plain(length, tagged_mac(TAG_RECEIVE, p, serial), serial);
    f.serial = serial;
    f.port = p;
    return f;
  endfunction

  // a frame far below the minimum length, without a source tag
  function automatic frame rx_runt(int p, int length);
    frame f;
    f = new();
    for (int k = 0; k < length; k++) begin
      f.bytes.push_back(8'(29 * k + 3));
    end
    f.serial = serial_next++;
    f.port = p;
    f.kind = $sformatf("runt%0d", length);
    f.expect_error = 1;
    return f;
  endfunction

  function automatic frame tx_ptp(int p, ptp_message message, encapsulation shape, real age_ns, logic [31:0] link_delay);
    frame f;
    int serial;
    serial = serial_next++;
    f = build_ptp(message, shape, tagged_mac(TAG_TRANSMIT, p, serial));
    f.serial = serial;
    f.port = p;
    f.ts = clock_model.timestamp_at($realtime - age_ns);
    f.link_delay = link_delay;
    return f;
  endfunction

  function automatic frame tx_plain(int p, int length);
    frame f;
    int serial;
    serial = serial_next++;
    f = build_plain(length, tagged_mac(TAG_TRANSMIT, p, serial), serial);
    f.serial = serial;
    f.port = p;
    f.ts = clock_model.timestamp_at($realtime);
    return f;
  endfunction

  function automatic ptp_message sync_message(logic [79:0] source_port, logic [15:0] sequence_id);
    ptp_message message;
    message = new(MSG_SYNC);
    message.source_port = source_port;
    message.sequence_id = sequence_id;
    return message;
  endfunction

  function automatic encapsulation layer2();
    encapsulation shape;
    shape = new(0, 0, 0, 0);
    return shape;
  endfunction

  // exact local time at a core edge instant as {ns since second 0 of the load, 32 fraction bits}
  function automatic logic [127:0] model_fixed(real instant);
    longint edges;
    logic [127:0] value;
    edges = longint'($floor((instant - clock_model.anchor_time) / clock_model.period + 0.5));
    value = (128'(clock_model.base_sec) * 128'd1_000_000_000 + 128'(clock_model.base_ns)) << 32;
    value = value + 128'(edges) * 128'(increment_stage);
    return value;
  endfunction

  task automatic read_capture(output logic [127:0] value);
    logic [31:0] high;
    logic [31:0] low;
    logic [31:0] ns;
    logic [31:0] frac;
    read_register(REG_CAPTURE_SEC_HIGH, high);
    read_register(REG_CAPTURE_SEC_LOW, low);
    read_register(REG_CAPTURE_NS, ns);
    read_register(REG_CAPTURE_FRAC, frac);
    value = ((128'({high[15:0], low}) * 128'd1_000_000_000 + 128'(ns[29:0])) << 32) + 128'(frac);
  endtask

  // local time against simulation time between two captures, which does not rely on the programmed increment;
  // the pulses must find CONTROL.load_arm clear
  real rate_instant;
  logic [127:0] rate_capture;

  task automatic mark_time_rate(real instant, logic [127:0] captured);
    rate_instant = instant;
    rate_capture = captured;
  endtask

  task automatic check_time_rate(string what, real ppm);
    real instant;
    logic [127:0] captured;
    real elapsed;
    real advanced;
    real error;
    pulse_time_load(0, instant);
    wait_core_cycles(4);
    read_capture(captured);
    elapsed = instant - rate_instant;
    advanced = real'(64'(captured - rate_capture)) / 4294967296.0;
    error = (advanced / elapsed - 1.0) * 1.0e6;
    $display("time rate %s: local time advanced %0.3f ns in %0.3f ns, %0.3f ppm against %0.1f ppm meant", what, advanced, elapsed, error, ppm);
    if (elapsed < 5000.0 || error - ppm > RATE_BOUND_PPM || ppm - error > RATE_BOUND_PPM) begin
      fail("time_rate", $sformatf("%s: local time advanced %0.3f ns in %0.3f ns, %0.3f ppm against %0.1f ppm", what, advanced, elapsed, error, ppm));
    end
    mark_time_rate(instant, captured);
  endtask

  task automatic read_entry(logic [15:0] base, int index, int stride, int count, output logic [255:0] entry);
    logic [31:0] word;
    entry = '0;
    for (int w = 0; w < count; w++) begin
      read_register(base + 16'(stride * index + 4 * w), word);
      entry[32*w +: 32] = word;
    end
  endtask

  // line rate and unbroken bursts of minimum frames at one transmit clock offset
  task automatic burst_phase(string name, real duration_ns, int length);
    int count;
    frame f;
    count = int'(duration_ns / (real'(length + 20) * 0.32)) + 4;
    clear_statistics();
    for (int p = 0; p < PORTS; p++) begin
      burst_starts[p] = 0;
      for (int k = 0; k < count; k++) begin
        if (length == 64 && k % 4 == 1) begin
          f = tx_ptp(p, sync_message(master_identity(p, 3), 16'(k)), layer2(), 300.0, 32'h0010_8000);
        end else begin
          f = tx_plain(p, length);
        end
        tx_plan[p].push(f);
      end
    end
    drain(duration_ns * 1.5 + 10000.0, name);
    for (int p = 0; p < PORTS; p++) begin
      $display("%s port %s: %0d frames, %0d burst starts, line rate %0.3f %%, egress error %0.3f to %0.3f ns, latency %0.3f to %0.3f ns",
               name, port_names[p], tx_wire[p].size(), burst_starts[p], transmit_rate(p), egress_error[p].low, egress_error[p].high,
               transmit_latency[p].low, transmit_latency[p].high);
      if (tx_wire[p].size() < count) begin
        fail("burst_frames", $sformatf("%s port %s sent %0d of %0d frames", name, port_names[p], tx_wire[p].size(), count));
      end
      if (burst_starts[p] != 1) begin
        fail("burst_broken", $sformatf("%s port %s burst broke into %0d bursts", name, port_names[p], burst_starts[p]));
      end
      if (transmit_latency[p].count > 0 && transmit_latency[p].high - transmit_latency[p].low > core_period + tx_period() + 0.001) begin
        fail("tx_latency_spread", $sformatf("%s port %s acceptance to start of frame varies by %0.3f ns", name, port_names[p],
                                            transmit_latency[p].high - transmit_latency[p].low));
      end
    end
  endtask

  task automatic test_burst_ppm();
    real capture_instant;
    logic [127:0] captured;
    int phase_ns;
    if (!$value$plusargs("burst_ns=%d", phase_ns)) begin
      phase_ns = 100000;
    end
    rx_ppm[0] = 10.0;
    rx_ppm[1] = -10.0;
    rx_ppm[2] = 0.0;
    tx_ppm = 100.0;
    bring_up(1);
    wait_ns(3000.0);
    burst_phase("burst tx +100 ppm", real'(phase_ns), 64);

    tx_ppm = -100.0;
    wait_ns(3000.0);
    burst_phase("burst tx -100 ppm", real'(phase_ns), 64);
    burst_phase("burst 1518 bytes", 20000.0, 1518);

    // equal clocks, local time trimmed fast by 100 ppm
    tx_ppm = 0.0;
    increment_stage = 36'(longint'($floor(real'(increment_nominal) * 1.0001 + 0.5)));
    write_register(REG_INCREMENT_FRAC, increment_stage[31:0]);
    write_register(REG_INCREMENT_NS, {28'd0, increment_stage[35:32]});
    pulse_time_load(1, capture_instant);
    wait_ns(3000.0);
    expect_register(REG_ACTIVE_INCREMENT_FRAC, increment_stage[31:0], 32'hFFFF_FFFF, "ACTIVE_INCREMENT_FRAC after the trim");
    write_control(0);
    pulse_time_load(0, capture_instant);
    wait_core_cycles(4);
    read_capture(captured);
    mark_time_rate(capture_instant, captured);
    burst_phase("burst increment +100 ppm", real'(phase_ns), 64);
    check_time_rate("with the increment trimmed", 100.0);
    for (int p = 0; p < PORTS; p++) begin
      expect_register(port_register(p, PORT_TX_ABORTS), 32'd0, 32'hFFFF_FFFF, "TX_ABORTS after the bursts");
    end
  endtask

  // fabric underrun in a burst, a transmit reset mid-burst, and the frame after an abort
  task automatic test_stall();
    frame f;
    real asserted;
    real released;
    logic [31:0] value;
    rx_ppm[0] = 0.0;
    rx_ppm[1] = 0.0;
    rx_ppm[2] = 0.0;
    tx_ppm = -50.0;
    bring_up(1);
    wait_ns(3000.0);
    clear_statistics();

    f = tx_plain(PORT_A, 128);
    tx_plan[PORT_A].push(f);
    f = tx_plain(PORT_A, 128);
    f.stall_after_word = 5;
    f.stall_cycles = 30;
    f.expect_abort = 1;
    tx_plan[PORT_A].push(f);
    for (int k = 0; k < 6; k++) begin
      f = tx_ptp(PORT_A, sync_message(master_identity(PORT_A, 4), 16'(k)), layer2(), 500.0, 32'h0001_0000);
      tx_plan[PORT_A].push(f);
    end
    drain(10000.0, "stall");
    if (egress_error[PORT_A].count != 6) begin
      fail("stall", $sformatf("%0d of the 6 Syncs after the stalled frame were timed", egress_error[PORT_A].count));
    end
    expect_register(port_register(PORT_A, PORT_TX_ABORTS), 32'd1, 32'hFFFF_FFFF, "TX_ABORTS after the stall");
    expect_register(REG_IRQ_STATUS, 32'h4, 32'h4, "IRQ_STATUS transmit abort");
    if (axi_irq !== 1'b0) begin
      fail("irq", "axi_irq is high with IRQ_ENABLE clear");
    end
    write_register(REG_IRQ_ENABLE, 32'h4);
    repeat (4) @(posedge cfg_clk);
    if (axi_irq !== 1'b1) begin
      fail("irq", "axi_irq stays low with a transmit abort pending and enabled");
    end
    write_register(REG_IRQ_STATUS, 32'h4);
    expect_register(REG_IRQ_STATUS, 32'h0, 32'h4, "IRQ_STATUS after clearing");
    repeat (4) @(posedge cfg_clk);
    if (axi_irq !== 1'b0) begin
      fail("irq", "axi_irq stays high after the status was cleared");
    end
    write_register(REG_IRQ_ENABLE, 32'h0);

    // transmit reset between two frames of a running burst
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 60; k++) begin
        f = (k % 3 == 0) ? tx_ptp(p, sync_message(master_identity(p, 5), 16'(k)), layer2(), 200.0, 32'h0002_0000) : tx_plain(p, 64);
        tx_plan[p].push(f);
      end
    end
    wait_ns(600.0 + real'($urandom_range(0, 400)));
    for (int p = 0; p < PORTS; p++) begin
      tx_offer[p] = 0;
    end
    wait (source_idle[0] && source_idle[1] && source_idle[2]);
    wait_ns(real'($urandom_range(0, 2560)) / 1000.0);
    asserted = $realtime;
    tx_rst_n = 1'b0;
    wait_ns(20.0 + real'($urandom_range(0, 20000)) / 1000.0);
    tx_rst_n = 1'b1;
    released = $realtime;
    lenient_window(0, 1, 3'b111, asserted - 100.0, released);
    for (int p = 0; p < PORTS; p++) begin
      tx_offer[p] = 1;
    end
    drain(20000.0, "transmit reset");
    expect_register(port_register(PORT_A, PORT_TX_ABORTS), 32'd1, 32'h0, "TX_ABORTS after the transmit reset");

    // a clean burst afterwards
    clear_statistics();
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 40; k++) begin
        tx_plan[p].push(transmit_traffic(p, 300.0));
      end
    end
    drain(20000.0, "after the transmit reset");
    for (int p = 0; p < PORTS; p++) begin
      if (tx_wire[p].size() != 40) begin
        fail("stall", $sformatf("port %s sent %0d of 40 frames after the transmit reset", port_names[p], tx_wire[p].size()));
      end
    end
  endtask

  // receive back-pressure and per word receive latency
  task automatic test_backpressure();
    real hold_from;
    real hold_to;
    int after_hold;
    logic [31:0] dropped;
    logic [31:0] overflow;
    logic [31:0] frames_before;
    logic [31:0] dropped_before;
    logic [31:0] frames_after;
    frame f;
    rx_ppm[0] = 100.0;
    rx_ppm[1] = -100.0;
    rx_ppm[2] = 37.0;
    tx_ppm = 0.0;
    bring_up(1);
    wait_ns(1000.0);
    clear_statistics();

    // R12 first: every word within 3 receive plus 6 core cycles
    check_word_latency = 1;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 160; k++) begin
        f = (k % 5 == 2) ? rx_ptp(p, sync_message(master_identity(p, 6), 16'(k)), layer2()) : rx_plain(p, 64 + k % 4);
        f.lane = (k / 4) % 2 == 0 ? 0 : 4;
        f.gap_before = $urandom_range(0, 12);
        rx_plan[p].push(f);
      end
    end
    drain(20000.0, "receive latency");
    check_word_latency = 0;
    for (int p = 0; p < PORTS; p++) begin
      $display("receive latency port %s: %0d words, %0.3f to %0.3f ns (limit %0.3f ns)", port_names[p], receive_latency[p].count,
               receive_latency[p].low, receive_latency[p].high, 3.0 * rx_period(p) + 6.0 * core_period);
      if (receive_latency[p].count < 160 * 8) begin
        fail("rx_word_latency", $sformatf("port %s measured only %0d words", port_names[p], receive_latency[p].count));
      end
    end

    // R4: fab_rx_a_ready low for 70,000 core cycles in a stream of minimum frames
    read_register(port_register(PORT_A, PORT_RX_FRAMES), frames_before);
    read_register(port_register(PORT_A, PORT_RX_DROPPED), dropped_before);
    for (int k = 0; k < 2700; k++) begin
      f = (k % 3 == 0) ? rx_ptp(PORT_A, sync_message(master_identity(PORT_A, 7), 16'(k)), layer2()) : rx_plain(PORT_A, 64);
      rx_plan[PORT_A].push(f);
    end
    wait_ns(3000.0);
    hold_from = $realtime;
    rx_ready_hold[PORT_A] = 1;
    wait_core_cycles(70000);
    rx_ready_hold[PORT_A] = 0;
    hold_to = $realtime;
    lenient_window(1, 0, 3'b001, hold_from - 300.0, hold_to + 300.0);
    drain(40000.0, "back-pressure");
    read_register(port_register(PORT_A, PORT_RX_FRAMES), frames_after);
    read_register(port_register(PORT_A, PORT_RX_DROPPED), dropped);
    read_register(port_register(PORT_A, PORT_RX_OVERFLOW), overflow);
    $display("back-pressure: %0d frames delivered, RX_DROPPED %0d, RX_OVERFLOW %0d", rx_delivered[PORT_A].size(), dropped, overflow);
    if (dropped + overflow == 0) begin
      fail("backpressure", "no frame was dropped or cut while the fabric held ready low");
    end
    // a start that finds the buffer full must be dropped whole and counted, never taken and lost
    $display("back-pressure accounting: 2700 frames sent, RX_FRAMES grew by %0d, RX_DROPPED by %0d", frames_after - frames_before,
             dropped - dropped_before);
    if (frames_after - frames_before + dropped - dropped_before != 2700) begin
      fail("rx_dropped", $sformatf("port a delivered %0d and dropped %0d of 2700 frames sent while the fabric held ready low",
                                   frames_after - frames_before, dropped - dropped_before));
    end
    expect_register(REG_IRQ_STATUS, 32'h8, 32'h8, "IRQ_STATUS receive drop");
    after_hold = 0;
    for (int k = 0; k < rx_delivered[PORT_A].size(); k++) begin
      if (rx_delivered[PORT_A].at(k).ref_time > hold_to + 300.0) begin
        after_hold++;
      end
    end
    if (after_hold < 100) begin
      fail("backpressure", $sformatf("only %0d frames delivered on port a after ready returned", after_hold));
    end

    runts_behind_backpressure(PORT_B, 8);
    start_behind_held_runt(PORT_I);
  endtask

  // a full frame starts while the first word of a runt still waits for the fabric, and ready returns a little
  // later in every round, so the full frame may end with _error only when the buffer filled in the meantime
  task automatic start_behind_held_runt(int p);
    frame held;
    frame full [$];
    logic [31:0] overflow_before;
    logic [31:0] overflow_after;
    int cut;
    read_register(port_register(p, PORT_RX_OVERFLOW), overflow_before);
    for (int round = 0; round < 8; round++) begin
      rx_ready_hold[p] = 1;
      for (int k = 0; k < 3; k++) begin
        held = rx_runt(p, 8);
        held.lane = 0;
        rx_plan[p].push(held);
      end
      full.push_back(rx_plain(p, 64));
      full[round].lane = 0;
      full[round].may_error = 1;
      rx_plan[p].push(full[round]);
      while (full[round].sample_time == 0.0) begin
        wait_core_cycles(1);
      end
      wait_ns(6.0 + 1.5 * real'(round));
      rx_ready_hold[p] = 0;
      drain(3000.0, $sformatf("held runt round %0d", round));
    end
    wait_ns(100.0);
    read_register(port_register(p, PORT_RX_OVERFLOW), overflow_after);
    cut = 0;
    for (int k = 0; k < full.size(); k++) begin
      cut += full[k].error_seen;
    end
    $display("held runts on port %s: %0d of %0d full frames cut, RX_OVERFLOW grew by %0d", port_names[p], cut, full.size(),
             overflow_after - overflow_before);
    if (overflow_after - overflow_before != cut) begin
      fail("rx_overflow", $sformatf("port %s ended %0d full frames with _error while RX_OVERFLOW grew by %0d", port_names[p], cut,
                                    overflow_after - overflow_before));
    end
  endtask

  // runts back to back behind a stopped fabric start more frames than the core keeps start times for, and each
  // must still be delivered or counted as dropped
  task automatic runts_behind_backpressure(int p, int rounds);
    ptp_message message;
    frame last_runt;
    logic [31:0] frames_before;
    logic [31:0] dropped_before;
    logic [31:0] frames_after;
    logic [31:0] dropped_after;
    int taken_before;
    int sent;
    read_register(port_register(p, PORT_RX_FRAMES), frames_before);
    read_register(port_register(p, PORT_RX_DROPPED), dropped_before);
    taken_before = frames_taken[p];
    sent = 0;
    for (int round = 0; round < rounds; round++) begin
      rx_ready_hold[p] = 1;
      for (int k = 0; k < 8; k++) begin
        last_runt = rx_runt(p, 8);
        last_runt.lane = 0;
        last_runt.may_drop = 1;
        rx_plan[p].push(last_runt);
        sent++;
      end
      while (last_runt.sample_time == 0.0) begin
        wait_core_cycles(1);
      end
      wait_ns(real'(round % 4) * rx_period(p));
      rx_ready_hold[p] = 0;
      rx_plan[p].push(rx_plain(p, 64));
      message = new(MSG_DELAY_REQ);
      message.source_port = master_identity(p, 37);
      message.sequence_id = 16'(round);
      rx_plan[p].push(rx_ptp(p, message, layer2()));
      sent += 2;
      drain(3000.0, $sformatf("runts round %0d", round));
    end
    wait_ns(100.0);
    read_register(port_register(p, PORT_RX_FRAMES), frames_after);
    read_register(port_register(p, PORT_RX_DROPPED), dropped_after);
    $display("runts on port %s: %0d frames sent, %0d delivered, %0d dropped", port_names[p], sent, frames_after - frames_before,
             dropped_after - dropped_before);
    if (frames_after - frames_before != frames_taken[p] - taken_before) begin
      fail("runt_counters", $sformatf("port %s RX_FRAMES grew by %0d while the fabric took %0d frames", port_names[p],
                                      frames_after - frames_before, frames_taken[p] - taken_before));
    end
    if (frames_after - frames_before + dropped_after - dropped_before != sent) begin
      fail("runt_counters", $sformatf("port %s delivered %0d and dropped %0d of %0d frames", port_names[p],
                                      frames_after - frames_before, dropped_after - dropped_before, sent));
    end
  endtask

  // time load, time of day steps and the repair of a block whose core alone was reset
  task automatic snapshot_check(logic [47:0] offset_sec, logic [29:0] offset_ns, string what);
    logic [31:0] high;
    logic [31:0] low;
    logic [31:0] ns;
    logic [127:0] snap;
    logic [127:0] tod;
    logic [127:0] expected;
    real window_start;
    real window_end;
    real snap_relative;
    window_start = clock_model.at($realtime);
    write_register(REG_SNAPSHOT, 32'h1);
    window_end = clock_model.at($realtime);
    read_register(REG_SNAP_SEC_HIGH, high);
    read_register(REG_SNAP_SEC_LOW, low);
    read_register(REG_SNAP_NS, ns);
    snap = 128'({high[15:0], low}) * 128'd1_000_000_000 + 128'(ns[29:0]);
    snap_relative = clock_model.relative(longint'({high[15:0], low}), real'(ns[29:0]));
    if (snap_relative < window_start - 1.0 || snap_relative > window_end + 1.0) begin
      fail("snapshot", $sformatf("%s: snapshot %0.3f ns is outside the write's window %0.3f to %0.3f ns", what, snap_relative, window_start, window_end));
    end
    read_register(REG_TOD_SEC_HIGH, high);
    read_register(REG_TOD_SEC_LOW, low);
    read_register(REG_TOD_NS, ns);
    tod = 128'({high[15:0], low}) * 128'd1_000_000_000 + 128'(ns[29:0]);
    expected = snap + 128'($signed(offset_sec)) * 128'd1_000_000_000 + 128'(offset_ns);
    if (tod !== expected || ns[29:0] >= 30'd1_000_000_000) begin
      fail("time_of_day", $sformatf("%s: TOD %0d ns, expected snapshot plus offset %0d ns", what, tod, expected));
    end
  endtask

  task automatic set_tod_offset(logic [47:0] sec, logic [29:0] ns);
    write_register(REG_TOD_OFFSET_SEC_HIGH, {16'd0, sec[47:32]});
    write_register(REG_TOD_OFFSET_SEC_LOW, sec[31:0]);
    write_register(REG_TOD_OFFSET_NS, {2'd0, ns});
  endtask

  task automatic test_time();
    real capture_instant;
    logic [127:0] captured;
    logic [127:0] expected;
    logic [127:0] difference;
    logic [127:0] adjust;
    logic [63:0] adjust_ns_total;
    logic [47:0] adjust_sec;
    logic [29:0] adjust_ns;
    ptp_message message;
    frame f;
    rx_ppm[0] = 50.0;
    rx_ppm[1] = -50.0;
    rx_ppm[2] = 0.0;
    tx_ppm = 20.0;
    pdelay_enabled = 3'b000;
    bring_up(1);

    // R6: capture on a second pulse counts exactly from the load edge
    write_control(0);
    wait_core_cycles($urandom_range(3, 40));
    pulse_time_load(0, capture_instant);
    wait_core_cycles(4);
    read_capture(captured);
    expected = model_fixed(capture_instant);
    if (captured !== expected) begin
      fail("time_load", $sformatf("capture %0d, expected %0d (units of 2^-32 ns)", captured, expected));
    end
    expect_register(REG_STATUS, 32'h2, 32'h2, "STATUS.time_valid after the load");
    mark_time_rate(capture_instant, captured);

    // R6: frames from another block carry its timestamp and link delay, offered with gaps
    wait_ns(3000.0);
    clear_statistics();
    for (int p = 0; p < PORTS; p++) begin
      tx_bubble_percent[p] = 30;
      rx_ready_percent[p] = 60;
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 12; k++) begin
        message = sync_message(master_identity(p, 8), 16'(k));
        message.correction = 64'(k) << 20;
        f = tx_ptp(p, message, random_shape(), 1000.0 + 50000.0 * real'(k), 32'(k * 9973 + 12345));
        tx_plan[p].push(f);
        message = new(MSG_PDELAY_RESP);
        message.source_port = master_identity(p, 9);
        message.sequence_id = 16'(k);
        f = tx_ptp(p, message, random_shape(), 700.0, 32'h0100_0000);
        tx_plan[p].push(f);
      end
    end
    drain(20000.0, "foreign timestamps");
    for (int p = 0; p < PORTS; p++) begin
      if (egress_error[p].count != 24) begin
        fail("time_foreign", $sformatf("port %s timed %0d of 24 frames", port_names[p], egress_error[p].count));
      end
    end
    check_time_rate("after the load", 0.0);

    // R5: time of day stepped while event frames wait in the fabric and a Pdelay answer is under way
    pdelay_enabled = 3'b001;
    write_control(0);
    set_tod_offset(48'd0, 30'd0);
    snapshot_check(48'd0, 30'd0, "zero offset");
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 40; k++) begin
        tx_plan[p].push(transmit_traffic(p, 400.0));
      end
    end
    message = new(MSG_PDELAY_REQ);
    message.source_port = {64'h00AA_BBFF_FECC_DD00, 16'd1};
    message.sequence_id = 16'h0501;
    message.correction = 64'h0000_0000_0123_0000;
    f = rx_ptp(PORT_A, message, layer2());
    peer_requests[PORT_A].push(f);
    rx_plan[PORT_A].push(f);
    wait_ns(200.0);
    set_tod_offset(48'd0, 30'd1_000_000);
    snapshot_check(48'd0, 30'd1_000_000, "plus 1 ms");
    set_tod_offset(48'hFFFF_FFFF_FFFF, 30'd999_000_000);
    snapshot_check(48'hFFFF_FFFF_FFFF, 30'd999_000_000, "minus 1 ms");
    drain(20000.0, "time of day steps");
    wait_ns(2000.0);
    check_peer_answers(PORT_A, 1);

    // core reset of this block alone, repaired by capture and adjust
    pdelay_enabled = 3'b000;
    core_rst_n = 1'b0;
    wait_ns(30.0 + real'($urandom_range(0, 3000)) / 1000.0);
    core_rst_n = 1'b1;
    wait_core_ready();
    time_valid_expected = 0;
    model_reset();
    check_reset_increment("after the core reset");
    check_reset_ticks("after the core reset");
    program_block(1, 0);
    expect_register(REG_STATUS, 32'h1, 32'h3, "STATUS after the core reset");
    pulse_time_load(0, capture_instant);
    wait_core_cycles(4);
    read_capture(captured);
    expected = model_fixed(capture_instant);
    difference = expected - captured;
    adjust_ns_total = 64'(difference >> 32);
    adjust_sec = 48'(adjust_ns_total / 64'd1_000_000_000);
    adjust_ns = 30'(adjust_ns_total % 64'd1_000_000_000);
    write_register(REG_ADJUST_SEC_HIGH, {16'd0, adjust_sec[47:32]});
    write_register(REG_ADJUST_SEC_LOW, adjust_sec[31:0]);
    write_register(REG_ADJUST_NS, {2'd0, adjust_ns});
    clock_model.offset = -real'(difference[31:0]) / 4294967296.0;
    time_valid_expected = 1;
    note($sformatf("adjusted by %0d ns, leaving %0.3f ns", adjust_ns_total, clock_model.offset));
    expect_register(REG_STATUS, 32'h3, 32'h3, "STATUS after the adjustment");
    pulse_time_load(0, capture_instant);
    wait_core_cycles(4);
    read_capture(captured);
    expected = model_fixed(capture_instant) - 128'(difference[31:0]);
    if (captured !== expected) begin
      fail("time_adjust", $sformatf("capture after the adjustment %0d, expected %0d", captured, expected));
    end
    mark_time_rate(capture_instant, captured);
    wait_ns(3000.0);
    clear_statistics();
    run_traffic(60, 0);
    print_timing("after the repair");
    check_time_rate("after the repair", 0.0);
  endtask

  // resets, each alone, in back-to-back traffic
  task automatic background_traffic(int frames);
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < frames; k++) begin
        rx_plan[p].push(receive_traffic(p, 0));
        tx_plan[p].push(transmit_traffic(p, 300.0));
      end
    end
  endtask

  task automatic pulse_reset(int which, output real asserted, output real released);
    real width;
    width = 10.0 + real'($urandom_range(0, 30000)) / 1000.0;
    asserted = $realtime;
    if (which == 2) begin
      lenient_window(0, 1, 3'b111, asserted - 100.0, asserted + width + 200.0);
    end
    if (which >= 3) begin
      lenient_window(1, 0, 3'(1 << (which - 3)), asserted - 300.0, asserted + width + 500.0);
    end
    case (which)
      0: core_rst_n = 1'b0;
      1: cfg_rst_n = 1'b0;
      2: tx_rst_n = 1'b0;
      default: rx_rst_n[which - 3] = 1'b0;
    endcase
    wait_ns(width);
    case (which)
      0: core_rst_n = 1'b1;
      1: cfg_rst_n = 1'b1;
      2: tx_rst_n = 1'b1;
      default: rx_rst_n[which - 3] = 1'b1;
    endcase
    released = $realtime;
  endtask

  task automatic test_resets();
    real first_asserted;
    real asserted;
    real released;
    real capture_instant;
    logic [31:0] data;
    logic [1:0] response;
    string names [6];
    names = '{"core_rst_n", "cfg_rst_n", "tx_rst_n", "rx_rst_a_n", "rx_rst_b_n", "rx_rst_i_n"};
    rx_ppm[0] = 80.0;
    rx_ppm[1] = -80.0;
    rx_ppm[2] = 10.0;
    tx_ppm = -30.0;
    bring_up(1);
    wait_ns(3000.0);

    // R8 and R10: each reset alone at a random phase
    for (int which = 1; which < 6; which++) begin
      background_traffic(120);
      wait_ns(1200.0 + real'($urandom_range(0, 2560)) / 1000.0);
      if (which == 1) begin
        pulse_reset(which, asserted, released);
        axi_read(REG_ID, data, response);
        if (response !== RESP_OKAY || data !== ID_VALUE) begin
          fail("reset_access", $sformatf("read of ID right after %s gave %08h, response %02b", names[which], data, response));
        end
      end else begin
        pulse_reset(which, asserted, released);
      end
      note($sformatf("%s pulsed from %0.3f to %0.3f ns", names[which], asserted, released));
      drain(20000.0, names[which]);
      clear_statistics();
      background_traffic(30);
      drain(10000.0, {"after ", names[which]});
      for (int p = 0; p < PORTS; p++) begin
        if (rx_delivered[p].size() != 30 || tx_wire[p].size() != 30) begin
          fail("reset_recovery", $sformatf("after %s port %s delivered %0d and sent %0d of 30 frames", names[which], port_names[p],
                                           rx_delivered[p].size(), tx_wire[p].size()));
        end
      end
    end

    // receive reset while the fabric holds the port, so the cut frame can only end after the buffer has reopened
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 12; k++) begin
        rx_plan[PORT_B].push(rx_plain(PORT_B, 64 + 40 * k));
      end
      wait_ns(150.0 + 90.0 * real'(round));
      rx_ready_hold[PORT_B] = 1;
      wait_ns(40.0);
      asserted = $realtime;
      rx_rst_n[PORT_B] = 1'b0;
      wait_ns(20.0);
      rx_rst_n[PORT_B] = 1'b1;
      wait_ns(200.0);
      rx_ready_hold[PORT_B] = 0;
      lenient_window(1, 0, 3'b010, asserted - 500.0, $realtime + 300.0);
      drain(10000.0, "receive reset behind back-pressure");
      clear_statistics();
      for (int k = 0; k < 20; k++) begin
        rx_plan[PORT_B].push((k % 3 == 1) ? rx_ptp(PORT_B, sync_message(master_identity(PORT_B, 21), 16'(100 * round + k)), layer2())
                                          : rx_plain(PORT_B, 64 + k));
      end
      drain(10000.0, "after the receive reset behind back-pressure");
      if (rx_delivered[PORT_B].size() != 20 || ingress_error[PORT_B].count != 20) begin
        fail("reset_recovery", $sformatf("after a receive reset behind back-pressure port b delivered %0d and timed %0d of 20 frames",
                                         rx_delivered[PORT_B].size(), ingress_error[PORT_B].count));
      end
    end

    // R7 and R9: core reset mid-traffic with an indirect read in flight
    background_traffic(100);
    wait_ns(1000.0);
    first_asserted = $realtime;
    lenient_window(1, 1, 3'b111, first_asserted - 300.0, first_asserted + 1.0e9);
    time_valid_expected = 0;
    fork
      begin
        axi_read(TABLE_STATS_A, data, response);
        if (response === 2'bxx) begin
          fail("reset_access", "indirect read during the core reset never completed");
        end
      end
      begin
        wait_ns(core_period * (4.5 + 2.25 * real'($urandom_range(0, 2000)) / 2000.0));
        pulse_reset(0, asserted, released);
      end
    join
    fork
      begin
        axi_read(REG_STATUS, data, response);
      end
      begin
        wait_ns(1.0);
        pulse_reset(0, asserted, released);
      end
    join
    if (response !== RESP_OKAY || data[0] !== 1'b1) begin
      fail("reset_access", $sformatf("status read across the core reset gave %08h, response %02b", data, response));
    end
    skid_write_across_core_reset();
    expect_register(REG_DOMAIN, 32'd0, 32'hFFFF_FFFF, "DOMAIN after a write refused in the core reset");
    check_reset_increment("after core resets in traffic");
    check_reset_ticks("after core resets in traffic");
    model_reset();
    program_block(1, 1);
    pulse_time_load(1, capture_instant);
    drain(30000.0, "core reset");
    end_lenient_windows();
    first_after_core_reset();

    // a core reset asserted a few picoseconds before a core edge
    @(posedge core_clk);
    wait_ns(core_period - 0.005);
    lenient_window(1, 1, 3'b111, $realtime - 300.0, $realtime + 1.0e9);
    time_valid_expected = 0;
    pulse_reset(0, asserted, released);
    model_reset();
    wait_core_ready();
    check_reset_increment("after a core reset near an edge");
    check_reset_ticks("after a core reset near an edge");
    program_block(1, 1);
    pulse_time_load(1, capture_instant);
    drain(10000.0, "core reset near an edge");
    end_lenient_windows();
    clear_statistics();
    run_traffic(30, 0);
  endtask

  // a read and a write accepted back to back, driven here without the master process. The core reset asserts
  // after the read is answered and before its response is taken, so the write waits in its skid buffer throughout
  // and must end with SLVERR
  task automatic skid_write_across_core_reset();
    bit read_taken;
    bit write_address_taken;
    bit write_data_taken;
    bit write_started;
    int cycles;
    logic [1:0] read_response;
    logic [31:0] read_data;
    logic [1:0] write_response;
    real asserted;
    real released;

    @(negedge cfg_clk);
    axi_araddr = REG_ID;
    axi_arvalid = 1'b1;
    write_started = 0;
    cycles = 0;
    while ((axi_arvalid || axi_awvalid || axi_wvalid || !write_started) && cycles < 100) begin
      read_taken = axi_arvalid && axi_arready === 1'b1;
      write_address_taken = axi_awvalid && axi_awready === 1'b1;
      write_data_taken = axi_wvalid && axi_wready === 1'b1;
      @(negedge cfg_clk);
      if (read_taken) begin
        axi_arvalid = 1'b0;
        axi_awaddr = REG_DOMAIN;
        axi_awvalid = 1'b1;
        axi_wdata = 32'h0000_005A;
        axi_wstrb = 4'hF;
        axi_wvalid = 1'b1;
        write_started = 1;
      end
      if (write_address_taken) begin
        axi_awvalid = 1'b0;
      end
      if (write_data_taken) begin
        axi_wvalid = 1'b0;
      end
      cycles++;
    end
    if (cycles >= 100) begin
      fail("axi_timeout", "read and write for the skid buffer were not accepted");
    end
    cycles = 0;
    while (axi_rvalid !== 1'b1 && cycles < AXI_TIMEOUT) begin
      @(negedge cfg_clk);
      cycles++;
    end

    lenient_window(1, 1, 3'b111, $realtime - 300.0, $realtime + 1.0e9);
    time_valid_expected = 0;
    pulse_reset(0, asserted, released);
    repeat (20) @(negedge cfg_clk);

    // responses, read first
    axi_rready = 1'b1;
    read_response = axi_rresp;
    read_data = axi_rdata;
    @(negedge cfg_clk);
    axi_rready = 1'b0;
    cycles = 0;
    while (axi_bvalid !== 1'b1 && cycles < AXI_TIMEOUT) begin
      @(negedge cfg_clk);
      cycles++;
    end

    // the write response waits a few cycles for its ready and must hold meanwhile
    write_response = axi_bresp;
    repeat (3) @(negedge cfg_clk);
    axi_bready = 1'b1;
    if (axi_bvalid !== 1'b1 || axi_bresp !== write_response) begin
      fail("axi_rules", $sformatf("write response changed from %02b to %02b (valid %0d) before its ready", write_response, axi_bresp, axi_bvalid));
    end
    @(negedge cfg_clk);
    axi_bready = 1'b0;
    if (read_response !== RESP_OKAY || read_data !== ID_VALUE) begin
      fail("reset_access", $sformatf("read answered before the core reset gave %08h, response %02b", read_data, read_response));
    end
    if (write_response !== RESP_SLVERR) begin
      fail("reset_access", $sformatf("write waiting in its skid buffer at the core reset was answered %02b", write_response));
    end
  endtask

  // the first pairing, statistics update and link delay after a core reset
  task automatic first_after_core_reset();
    frame f;
    logic [255:0] entry;
    logic [31:0] count;
    bit found;
    int most;
    sync_enable = 1;
    pdelay_enabled = 3'b001;
    pdelay_interval_units = pdelay_ticks(PDELAY_TEST_INTERVAL_NS);
    link_delay_exact[PORT_A] = 0;
    write_register(REG_PDELAY_INTERVAL, pdelay_interval_units);
    write_control(0);
    f = rx_ptp(PORT_A, sync_message(master_identity(PORT_A, 20), 16'h0777), layer2());
    rx_plan[PORT_A].push(f);
    wait_ns(400.0);
    f = rx_ptp(PORT_B, sync_message(master_identity(PORT_A, 20), 16'h0777), layer2());
    rx_plan[PORT_B].push(f);
    fork
      peer_responder(PORT_A, 2500.0);
    join_none
    wait_ns(3500.0);
    pdelay_enabled = 3'b000;
    write_control(0);
    drain(5000.0, "first pairing");
    expect_register(REG_SYNC_PAIRED, 32'd1, 32'hFFFF_FFFF, "SYNC_PAIRED after the core reset");
    found = 0;
    for (int e = 0; e < 64 && !found; e++) begin
      read_entry(TABLE_STATS_A, e, 32, 3, entry);
      if (entry[80] && entry[79:0] == master_identity(PORT_A, 20)) begin
        found = 1;
        if (entry[95:81] != 15'd1) begin
          fail("first_statistics", $sformatf("statistics entry %0d counts %0d Syncs, expected 1", e, entry[95:81]));
        end
      end else if (entry[80] && !stats_count.exists($sformatf("0/%020h", entry[79:0]))) begin
        fail("first_statistics", $sformatf("statistics entry %0d is valid for an unknown master after the reset", e));
      end
    end
    if (!found) begin
      fail("first_statistics", "no statistics entry for the first Sync after the core reset");
    end
    // the responder answers the requests of about the first 3 us
    read_register(port_register(PORT_A, PORT_LINK_DELAY_COUNT), count);
    most = int'($floor(3000.0 / (1024.0 * count_bound_period * real'(pdelay_interval_units)))) + 1;
    if (count[6:0] < 1 || count[6:0] > most) begin
      fail("first_link_delay", $sformatf("LINK_DELAY_COUNT is %0d after the first exchanges, 1 to %0d expected", count[6:0], most));
    end
    check_link_delay(PORT_A);
    link_delay_exact[PORT_A] = 1;
  endtask

  // peer delay: the bench is the link partner on every port
  frame_list peer_requests [PORTS];
  frame_list engine_requests [PORTS];
  frame_list engine_answers [PORTS];
  real_list model_samples [PORTS];
  int engine_sequence [PORTS];
  int peer_correction_mode [PORTS];

  function automatic void engine_frame(int p, frame seen);
    byte_queue_t b;
    b = seen.bytes;
    if (b.size() < 68) begin
      fail("engine_frame", $sformatf("port %0d engine frame of %0d bytes", p, b.size()));
      return;
    end
    if (!fcs_good(b)) begin
      fail("engine_frame", $sformatf("port %0d engine frame has a bad FCS", p));
    end
    if (get_field(b, 0, 6) != 48'h01_80_C2_00_00_0E || get_field(b, 12, 2) != 16'h88F7) begin
      fail("engine_frame", $sformatf("port %0d engine frame address %012h EtherType %04h", p, get_field(b, 0, 6), get_field(b, 12, 2)));
    end
    if (b[15][3:0] != 4'd2 || get_field(b, 16, 2) != 16'd54 || b[18] != domain_number) begin
      fail("engine_frame", $sformatf("port %0d engine header version %0d length %0d domain %0d", p, b[15][3:0], get_field(b, 16, 2), b[18]));
    end
    if (get_field(b, 34, 10) != {CLOCK_IDENTITY, 16'(p + 1)}) begin
      fail("engine_frame", $sformatf("port %0d engine sourcePortIdentity %020h", p, get_field(b, 34, 10)));
    end
    case (b[14][3:0])
      4'd2: begin
        if (engine_sequence[p] >= 0 && get_field(b, 44, 2) != 16'(engine_sequence[p] + 1)) begin
          fail("engine_request", $sformatf("port %0d Pdelay_Req sequence %0d after %0d", p, get_field(b, 44, 2), engine_sequence[p]));
        end
        engine_sequence[p] = int'(get_field(b, 44, 2));
        if (get_field(b, 22, 8) != 0 || get_field(b, 48, 10) != 0 || b[47] != 8'h7F || b[20][1]) begin
          fail("engine_request", $sformatf("port %0d Pdelay_Req correction %016h origin %020h interval %02h", p,
                                           get_field(b, 22, 8), get_field(b, 48, 10), b[47]));
        end
        if (b.size() != 72) begin
          fail("engine_request", $sformatf("port %0d Pdelay_Req of %0d bytes", p, b.size()));
        end
        seen.sequence_id = 16'(get_field(b, 44, 2));
        seen.source_port = 80'(get_field(b, 34, 10));
        engine_requests[p].push(seen);
      end
      4'd3: begin
        if (b.size() != 72) begin
          fail("engine_answer", $sformatf("port %0d Pdelay_Resp of %0d bytes", p, b.size()));
        end
        engine_answers[p].push(seen);
      end
      default: begin
        fail("engine_frame", $sformatf("port %0d engine sent message type %0d", p, b[14][3:0]));
      end
    endcase
  endfunction

  // answers every request of the engine on one port for a while
  task automatic peer_responder(int p, real duration_ns);
    real deadline;
    frame request;
    frame f;
    ptp_message message;
    deadline = $realtime + duration_ns;
    while ($realtime < deadline) begin
      wait_core_cycles(16);
      while (engine_requests[p].size() > 0) begin
        request = engine_requests[p].pop();
        message = new(MSG_PDELAY_RESP);
        message.domain = domain_number;
        message.source_port = {64'h00AA_BBFF_FECC_DD00 | 64'(p), 16'd1};
        message.sequence_id = request.sequence_id;
        message.requesting_port = request.source_port;
        case (peer_correction_mode[p])
          1: message.correction = 64'd100_000 << 16;
          2: message.correction = -(64'd200_000 << 16);
          default: message.correction = 64'($urandom_range(0, 12)) << 16 | 64'($urandom_range(0, 65535));
        endcase
        peer_correction_mode[p] = 0;
        f = rx_ptp(p, message, layer2());
        f.peer_response = 1;
        f.peer_request_time = clock_model.at(request.ref_time);
        f.gap_before = $urandom_range(0, 64);
        rx_plan[p].push(f);
      end
    end
  endtask

  function automatic void peer_response_seen(int p, frame f);
    real sample;
    sample = (clock_model.at(f.ref_time) - f.peer_request_time - correction_ns(f.correction)) / 2.0;
    if (sample >= 0.0 && sample < 65536.0) begin
      model_samples[p].push(sample);
    end else begin
      note($sformatf("port %s sample %0.1f ns must be discarded", port_names[p], sample));
    end
  endfunction

  task automatic check_link_delay(int p);
    logic [31:0] value;
    logic [31:0] count;
    logic [31:0] history;
    int used;
    int first;
    real mean;
    real entry;
    used = model_samples[p].size() > 64 ? 64 : model_samples[p].size();
    first = model_samples[p].size() - used;
    mean = 0.0;
    for (int k = first; k < model_samples[p].size(); k++) begin
      mean += model_samples[p].at(k) / real'(used);
    end
    read_register(port_register(p, PORT_LINK_DELAY), value);
    read_register(port_register(p, PORT_LINK_DELAY_COUNT), count);
    $display("link delay port %s: %0d samples, LINK_DELAY %0.3f ns, model %0.3f ns", port_names[p], count[6:0], real'(value) / 65536.0, mean);
    if (count[6:0] != 7'(used)) begin
      fail("link_delay_count", $sformatf("port %s LINK_DELAY_COUNT %0d, expected %0d", port_names[p], count[6:0], used));
    end
    if (used > 0 && (real'(value) / 65536.0 - mean > TIMESTAMP_BOUND || real'(value) / 65536.0 - mean < -TIMESTAMP_BOUND)) begin
      fail("link_delay", $sformatf("port %s LINK_DELAY %0.3f ns, model %0.3f ns", port_names[p], real'(value) / 65536.0, mean));
    end
    for (int k = first; k < model_samples[p].size(); k++) begin
      read_register(TABLE_HISTORY_A + 16'(256 * p + 4 * (k % 64)), history);
      entry = real'(history[27:0]) / 4096.0;
      if (entry - model_samples[p].at(k) > TIMESTAMP_BOUND || entry - model_samples[p].at(k) < -TIMESTAMP_BOUND) begin
        fail("link_delay_history", $sformatf("port %s history entry %0d holds %0.3f ns, model %0.3f ns", port_names[p], k % 64, entry, model_samples[p].at(k)));
      end
    end
    link_delay_expected[p] = value;
  endtask

  // a history read waits behind the division that the write before it started, and a cfg reset asserts while it
  // is in the register block. Its response is discarded, and the first read after the reset gets its own.
  task automatic read_across_cfg_reset(int p);
    logic [15:0] address;
    logic [31:0] value;
    bit write_address_taken;
    bit write_data_taken;
    bit read_taken;
    bit read_started;
    int cycles;

    address = TABLE_HISTORY_A + 16'(256 * p);
    read_register(address, value);

    // the entry is written with the value it holds, so the link delay stays as it is
    @(negedge cfg_clk);
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = value;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    read_started = 0;
    cycles = 0;
    while ((axi_awvalid || axi_wvalid || axi_arvalid || !read_started) && cycles < 100) begin
      write_address_taken = axi_awvalid && axi_awready === 1'b1;
      write_data_taken = axi_wvalid && axi_wready === 1'b1;
      read_taken = axi_arvalid && axi_arready === 1'b1;
      @(negedge cfg_clk);
      if (write_address_taken) begin
        axi_awvalid = 1'b0;
      end
      if (write_data_taken) begin
        axi_wvalid = 1'b0;
      end
      if (read_taken) begin
        axi_arvalid = 1'b0;
      end
      if (!axi_awvalid && !axi_wvalid && !read_started) begin
        axi_araddr = address;
        axi_arvalid = 1'b1;
        read_started = 1;
      end
      cycles++;
    end
    while (axi_bvalid !== 1'b1 && cycles < AXI_TIMEOUT) begin
      @(negedge cfg_clk);
      cycles++;
    end

    // the write response is taken at the next edge and the read leaves for the core one edge later
    repeat (2) @(negedge cfg_clk);
    axi_bready = 1'b0;
    cfg_rst_n = 1'b0;
    wait_ns(10.5);
    cfg_rst_n = 1'b1;

    @(negedge cfg_clk);
    axi_araddr = REG_ID;
    axi_arvalid = 1'b1;
    cycles = 0;
    while (cycles < AXI_TIMEOUT) begin
      read_taken = axi_arready === 1'b1;
      @(negedge cfg_clk);
      cycles++;
      if (read_taken) begin
        break;
      end
    end
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    while (axi_rvalid !== 1'b1 && cycles < AXI_TIMEOUT) begin
      @(negedge cfg_clk);
      cycles++;
    end
    if (axi_rvalid !== 1'b1 || axi_rresp !== RESP_OKAY || axi_rdata !== ID_VALUE) begin
      fail("cfg_reset", $sformatf("first read after a cfg reset gave %08h, response %02b, valid %0d", axi_rdata, axi_rresp, axi_rvalid));
    end
    @(negedge cfg_clk);
    axi_rready = 1'b0;
    expect_register(address, value, 32'h0FFF_FFFF, "history entry after its write across a cfg reset");
  endtask

  // the engine's one-step answers to the bench's requests
  task automatic check_peer_answers(int p, int expected_count);
    frame request;
    frame answer;
    byte_queue_t b;
    int answered;
    real reported;
    real error;
    answered = 0;
    while (peer_requests[p].size() > 0) begin
      request = peer_requests[p].pop();
      answer = null;
      for (int k = 0; k < engine_answers[p].size(); k++) begin
        if (get_field(engine_answers[p].at(k).bytes, 44, 2) == request.sequence_id) begin
          answer = engine_answers[p].at(k);
          engine_answers[p].remove(k);
          break;
        end
      end
      if (answer == null) begin
        fail("peer_answer", $sformatf("port %s request %0d was not answered", port_names[p], request.sequence_id));
        continue;
      end
      answered++;
      b = answer.bytes;
      if (get_field(b, 58, 10) != request.source_port || get_field(b, 48, 10) != 0 || b[20][1] || b[18] != domain_number) begin
        fail("peer_answer", $sformatf("port %s answer to %0d: requesting port %020h, receipt time %020h, flags %02h", port_names[p],
                                      request.sequence_id, get_field(b, 58, 10), get_field(b, 48, 10), b[20]));
      end
      if (!request.delivered) begin
        fail("peer_answer", $sformatf("port %s request %0d was answered but never delivered to the fabric", port_names[p], request.sequence_id));
        continue;
      end
      reported = correction_ns(64'(get_field(b, 22, 8)) - request.correction) + clock_model.relative_ts(request.delivered_ts);
      error = reported - clock_model.at(answer.ref_time);
      egress_error[p].add(error);
      if (error > TIMESTAMP_BOUND || error < -TIMESTAMP_BOUND) begin
        fail("peer_answer_time", $sformatf("port %s answer to %0d: turnaround gives egress error %0.3f ns", port_names[p], request.sequence_id, error));
      end
    end
    if (answered != expected_count) begin
      fail("peer_answer", $sformatf("port %s answered %0d of %0d requests", port_names[p], answered, expected_count));
    end
    if (engine_answers[p].size() > 0) begin
      fail("peer_answer", $sformatf("port %s sent %0d answers that match no request", port_names[p], engine_answers[p].size()));
      engine_answers[p].clear();
    end
  endtask

  task automatic test_pdelay();
    frame f;
    ptp_message message;
    encapsulation request_shape [PORTS];
    logic [31:0] value;
    int requests;
    real enabled_from;
    real enabled_ns;
    int most;
    int least;
    rx_ppm[0] = 60.0;
    rx_ppm[1] = -60.0;
    rx_ppm[2] = -10.0;
    tx_ppm = 40.0;
    pdelay_enabled = 3'b111;
    pdelay_interval_units = pdelay_ticks(PDELAY_TEST_INTERVAL_NS);
    domain_number = 8'd4;
    for (int p = 0; p < PORTS; p++) begin
      link_delay_exact[p] = 0;
    end
    bring_up(1);
    enabled_from = $realtime;
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      fork
        peer_responder(port, 14000.0);
      join_none
    end

    // requests from the link partner, answered one-step, the last round behind two VLAN tags, an HSR tag or in UDP
    request_shape[PORT_A] = new(2, 0, 0, 0);
    request_shape[PORT_B] = new(0, 1, 0, 0);
    request_shape[PORT_I] = new(1, 0, 1, 1);
    for (int round = 0; round < 3; round++) begin
      wait_ns(2500.0);
      for (int p = 0; p < PORTS; p++) begin
        message = new(MSG_PDELAY_REQ);
        message.domain = domain_number;
        message.source_port = {64'h00AA_BBFF_FECC_DD00 | 64'(p), 16'd1};
        message.sequence_id = 16'(100 * p + round);
        message.correction = 64'(round) << 24;
        if (round == 2) begin
          f = rx_ptp(p, message, request_shape[p]);
        end else begin
          f = rx_ptp(p, message, layer2());
        end
        peer_requests[p].push(f);
        rx_plan[p].push(f);
      end
      if (round == 1) begin
        peer_correction_mode[PORT_A] = 1;
        peer_correction_mode[PORT_B] = 2;
      end
    end
    wait_ns(8000.0);
    pdelay_enabled = 3'b000;
    write_control(0);
    enabled_ns = $realtime - enabled_from;
    wait_ns(3000.0);
    drain(5000.0, "peer delay");
    for (int p = 0; p < PORTS; p++) begin
      check_peer_answers(p, 3);
      check_link_delay(p);
      requests = engine_sequence[p];
      expect_register(port_register(p, PORT_PDELAY_RESP_TX), 32'd3, 32'hFFFF_FFFF, "PDELAY_RESP_TX");
      expect_register(port_register(p, PORT_PDELAY_RESP_RX), responses_delivered[p], 32'hFFFF_FFFF, "PDELAY_RESP_RX");
      // never more than one request per interval, and requests held back absorb ticks, so about half as many
      read_register(port_register(p, PORT_PDELAY_REQ_TX), value);
      most = int'($floor(enabled_ns / (1024.0 * count_bound_period * real'(pdelay_interval_units)))) + 2;
      least = (most - 3) / 2;
      $display("pdelay port %s: PDELAY_REQ_TX %0d in %0.0f ns, %0d to %0d expected", port_names[p], value, enabled_ns, least, most);
      if (value < least || value > most) begin
        fail("pdelay_counters", $sformatf("port %s PDELAY_REQ_TX %0d in %0.0f ns at one request per %0.1f ns, %0d to %0d expected", port_names[p], value,
                                          enabled_ns, 1024.0 * count_bound_period * real'(pdelay_interval_units), least, most));
      end
      link_delay_exact[p] = 1;
    end
    expect_register(REG_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS link delay updated");
    read_across_cfg_reset(PORT_A);

    // the filtered link delay travels with every received frame
    clear_statistics();
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 10; k++) begin
        rx_plan[p].push(receive_traffic(p, 0));
      end
    end
    drain(5000.0, "link delay sideband");

    // responses outside DOMAIN are not counted
    for (int p = 0; p < PORTS; p++) begin
      expect_register(port_register(p, PORT_PDELAY_RESP_RX), responses_delivered[p], 32'hFFFF_FFFF, "PDELAY_RESP_RX after other domains");
    end
  endtask

  // malformed input in both directions
  function automatic frame truncate(frame f, int length);
    byte_queue_t cut;
    for (int k = 0; k < length - 4; k++) begin
      cut.push_back(f.bytes[k]);
    end
    f.bytes = append_fcs(cut, 0);
    f.is_truncated = 1;
    f.is_event = 0;
    f.is_ptp = 0;
    f.kind = {f.kind, "/truncated"};
    return f;
  endfunction

  task automatic test_errors();
    frame f;
    ptp_message message;
    encapsulation shape;
    logic [31:0] value;
    logic [31:0] frames_before;
    real capture_instant;
    real hold_from;
    real line_time;
    real deadline;
    frame_list silent_frames [PORTS];
    logic [31:0] sent_before [PORTS];
    logic [31:0] aborts_before [PORTS];
    rx_ppm[0] = -20.0;
    rx_ppm[1] = 70.0;
    rx_ppm[2] = 0.0;
    tx_ppm = 10.0;

    // time not yet valid: event frames are cut in both directions
    reset_all();
    wait_core_ready();
    if (log.failures > 0) begin
      finish_run();
    end
    check_reset_increment("after the reset of every domain");
    program_block(1, 0);
    wait_ns(3000.0);
    for (int p = 0; p < PORTS; p++) begin
      f = rx_ptp(p, sync_message(master_identity(p, 30), 16'd1), layer2());
      f.expect_error = 1;
      rx_plan[p].push(f);
      rx_plan[p].push(rx_plain(p, 64));
      f = tx_ptp(p, sync_message(master_identity(p, 31), 16'd1), layer2(), 100.0, 32'd0);
      f.expect_abort = 1;
      tx_plan[p].push(f);
      tx_plan[p].push(tx_plain(p, 64));
    end
    drain(10000.0, "time not valid");
    for (int p = 0; p < PORTS; p++) begin
      expect_register(port_register(p, PORT_TX_ABORTS), 32'd1, 32'hFFFF_FFFF, "TX_ABORTS while time is not valid");
    end
    write_control(1);
    pulse_time_load(1, capture_instant);
    wait_ns(1000.0);
    clear_statistics();

    // bad FCS stays bad, /E/ and runts end with an error mark, truncated headers pass untouched
    for (int p = 0; p < PORTS; p++) begin
      message = sync_message(master_identity(p, 32), 16'd2);
      f = build_ptp(message, layer2(), tagged_mac(TAG_RECEIVE, p, serial_next), 1);
      f.serial = serial_next++;
      rx_plan[p].push(f);
      f = build_ptp(message, layer2(), tagged_mac(TAG_TRANSMIT, p, serial_next), 1);
      f.serial = serial_next++;
      f.ts = clock_model.timestamp_at($realtime - 100.0);
      tx_plan[p].push(f);
      f = build_plain(64, tagged_mac(TAG_TRANSMIT, p, serial_next), 3, 1);
      f.serial = serial_next++;
      tx_plan[p].push(f);

      f = rx_plain(p, 128);
      f.error_at = 20 + 13 * p;
      f.expect_error = 1;
      rx_plan[p].push(f);
      f = rx_plain(p, 40);
      f.expect_error = 1;
      rx_plan[p].push(f);
      f = rx_plain(p, 63);
      f.expect_error = 1;
      rx_plan[p].push(f);
      rx_plan[p].push(rx_plain(p, 64));

      shape = new(0, 0, 1, 3);
      rx_plan[p].push(truncate(rx_ptp(p, sync_message(master_identity(p, 33), 16'd3), shape), 64));
      tx_plan[p].push(truncate(tx_ptp(p, sync_message(master_identity(p, 33), 16'd4), shape, 100.0, 32'd0), 64));
      shape = new(0, 0, 1, 10);
      rx_plan[p].push(truncate(rx_ptp(p, sync_message(master_identity(p, 33), 16'd5), shape), 64));
      shape = new(1, 0, 1, 0);
      shape.fragment = 1;
      rx_plan[p].push(rx_ptp(p, sync_message(master_identity(p, 33), 16'd6), shape));
      tx_plan[p].push(tx_ptp(p, sync_message(master_identity(p, 33), 16'd7), shape, 100.0, 32'd0));
      shape = new(0, 0, 1, 0);
      shape.udp_port = 1234;
      rx_plan[p].push(rx_ptp(p, sync_message(master_identity(p, 33), 16'd8), shape));
      tx_plan[p].push(tx_ptp(p, sync_message(master_identity(p, 33), 16'd9), shape, 100.0, 32'd0));
      rx_plan[p].push(rx_plain(p, 64));
    end
    drain(10000.0, "malformed frames");
    for (int p = 0; p < PORTS; p++) begin
      read_register(port_register(p, PORT_TX_BAD_FCS), value);
      if (value < 1 || value > 2) begin
        fail("bad_fcs", $sformatf("port %s TX_BAD_FCS %0d after one bad event frame and one bad plain frame", port_names[p], value));
      end
    end

    // fabric underrun inside a burst
    f = tx_plain(PORT_B, 256);
    tx_plan[PORT_B].push(f);
    f = tx_plain(PORT_B, 256);
    f.stall_after_word = 9;
    f.stall_cycles = 40;
    f.expect_abort = 1;
    tx_plan[PORT_B].push(f);
    tx_plan[PORT_B].push(tx_ptp(PORT_B, sync_message(master_identity(PORT_B, 34), 16'd1), layer2(), 100.0, 32'd0));
    drain(10000.0, "underrun");
    expect_register(port_register(PORT_B, PORT_TX_ABORTS), 32'd2, 32'hFFFF_FFFF, "TX_ABORTS after the underrun");

    // receive overflow: a long frame meets a fabric that stops
    for (int k = 0; k < 6; k++) begin
      rx_plan[PORT_B].push(rx_plain(PORT_B, 1518));
    end
    wait_ns(600.0);
    hold_from = $realtime;
    rx_ready_hold[PORT_B] = 1;
    wait_ns(1500.0);
    rx_ready_hold[PORT_B] = 0;
    lenient_window(1, 0, 3'b010, hold_from - 5000.0, $realtime + 5000.0);
    drain(20000.0, "overflow");
    read_register(port_register(PORT_B, PORT_RX_OVERFLOW), value);
    read_register(port_register(PORT_B, PORT_RX_DROPPED), frames_before);
    if (value + frames_before == 0) begin
      fail("overflow", "a stopped fabric during long frames neither cut nor dropped any frame");
    end

    // a disabled port drops whole frames and counts nothing
    read_register(port_register(PORT_I, PORT_RX_FRAMES), frames_before);
    port_enabled = 3'b011;
    write_control(0);
    for (int k = 0; k < 5; k++) begin
      f = rx_plain(PORT_I, 64);
      f.may_drop = 1;
      rx_plan[PORT_I].push(f);
    end
    drain(5000.0, "disabled port");
    for (int k = 0; k < rx_delivered[PORT_I].size(); k++) begin
      if (rx_delivered[PORT_I].at(k).may_drop) begin
        fail("port_enable", "a frame that started on a disabled port was delivered");
      end
    end
    expect_register(port_register(PORT_I, PORT_RX_FRAMES), frames_before, 32'hFFFF_FFFF, "RX_FRAMES of the disabled port");

    // disabled ports take every offered frame at line rate, and neither send nor count it
    port_enabled = 3'b001;
    write_control(0);
    for (int p = PORT_B; p <= PORT_I; p++) begin
      silent_frames[p] = new();
      read_register(port_register(p, PORT_TX_FRAMES), sent_before[p]);
      read_register(port_register(p, PORT_TX_ABORTS), aborts_before[p]);
      for (int k = 0; k < 6; k++) begin
        if (k % 2 == 0) begin
          f = tx_ptp(p, sync_message(master_identity(p, 35), 16'(k)), random_shape(), 100.0, 32'd0);
        end else begin
          f = tx_plain(p, 200 + 97 * k);
        end
        f.silent = 1;
        silent_frames[p].push(f);
        tx_plan[p].push(f);
      end
    end
    drain(5000.0, "disabled transmit ports");

    // the plan empties once the last frame is offered, so wait for its last word
    deadline = $realtime + 2000.0;
    while (!(source_idle[PORT_B] && source_idle[PORT_I]) && $realtime < deadline) begin
      wait_core_cycles(1);
    end
    for (int p = PORT_B; p <= PORT_I; p++) begin
      line_time = 0.0;
      for (int k = 0; k < silent_frames[p].size(); k++) begin
        line_time += real'(silent_frames[p].at(k).length() + 20) * tx_period() / 8.0;
      end
      f = silent_frames[p].at(silent_frames[p].size() - 1);
      if (!source_idle[p] || silent_frames[p].at(0).accept_time == 0.0 || f.last_accept_time == 0.0) begin
        fail("port_enable", $sformatf("port %s did not take every frame offered while disabled", port_names[p]));
      end else if (f.last_accept_time - silent_frames[p].at(0).accept_time > line_time + core_period) begin
        fail("port_enable", $sformatf("port %s took %0.1f ns for frames that last %0.1f ns at line rate", port_names[p],
                                      f.last_accept_time - silent_frames[p].at(0).accept_time, line_time));
      end
      expect_register(port_register(p, PORT_TX_FRAMES), sent_before[p], 32'hFFFF_FFFF, "TX_FRAMES of a disabled port");
      expect_register(port_register(p, PORT_TX_ABORTS), aborts_before[p], 32'hFFFF_FFFF, "TX_ABORTS of a disabled port");
    end

    port_enabled = 3'b111;
    write_control(0);
    for (int p = PORT_B; p <= PORT_I; p++) begin
      tx_plan[p].push(tx_ptp(p, sync_message(master_identity(p, 36), 16'd1), layer2(), 100.0, 32'd0));
      tx_plan[p].push(tx_plain(p, 64));
    end
    drain(5000.0, "ports enabled again");
  endtask

  // Sync pairing, statistics, 64 masters and 64 pending Syncs

  function automatic void stats_model(int p, frame f);
    string key;
    real offset;
    real held;
    key = $sformatf("%0d/%020h", p, f.source_port);
    offset = clock_model.at(f.ref_time) - (clock_model.relative_ts(f.body_timestamp) + correction_ns(f.correction)
                                           + real'(link_delay_expected[p]) / 65536.0);
    // minimum and maximum saturate at 24 bits
    held = offset > 8388607.0 ? 8388607.0 : (offset < -8388608.0 ? -8388608.0 : offset);
    if (!stats_count.exists(key)) begin
      stats_count[key] = 0.0;
      stats_sum[key] = 0.0;
      stats_square[key] = 0.0;
      stats_low[key] = held;
      stats_high[key] = held;
    end
    stats_count[key] += 1.0;
    stats_sum[key] += offset;
    stats_square[key] += offset * offset;
    if (held < stats_low[key]) stats_low[key] = held;
    if (held > stats_high[key]) stats_high[key] = held;
  endfunction

  task automatic check_statistics_table(int p, int expected_masters);
    logic [255:0] entry;
    string key;
    int masters;
    real count;
    real tolerance;
    masters = 0;
    for (int e = 0; e < 64; e++) begin
      read_entry(p == PORT_A ? TABLE_STATS_A : TABLE_STATS_B, e, 32, 8, entry);
      if (!entry[80]) begin
        continue;
      end
      masters++;
      key = $sformatf("%0d/%020h", p, entry[79:0]);
      if (!stats_count.exists(key)) begin
        fail("statistics", $sformatf("path %s entry %0d holds unknown master %020h", port_names[p], e, entry[79:0]));
        continue;
      end
      count = stats_count[key];
      tolerance = 2.0 * count + 1.0;
      if (real'(entry[95:81]) != count) begin
        fail("statistics", $sformatf("path %s master %020h count %0d, model %0.0f", port_names[p], entry[79:0], entry[95:81], count));
      end
      if (real'($signed(entry[143:96])) - stats_sum[key] > tolerance || real'($signed(entry[143:96])) - stats_sum[key] < -tolerance) begin
        fail("statistics", $sformatf("path %s master %020h sum %0d, model %0.1f", port_names[p], entry[79:0], $signed(entry[143:96]), stats_sum[key]));
      end
      if (real'($signed(entry[231:208])) - stats_low[key] > 2.0 || real'($signed(entry[231:208])) - stats_low[key] < -2.0) begin
        fail("statistics", $sformatf("path %s master %020h minimum %0d, model %0.1f", port_names[p], entry[79:0], $signed(entry[231:208]), stats_low[key]));
      end
      if (real'($signed(entry[255:232])) - stats_high[key] > 2.0 || real'($signed(entry[255:232])) - stats_high[key] < -2.0) begin
        fail("statistics", $sformatf("path %s master %020h maximum %0d, model %0.1f", port_names[p], entry[79:0], $signed(entry[255:232]), stats_high[key]));
      end
      tolerance = 0.01 * stats_square[key] + 4.0 * (stats_sum[key] < 0 ? -stats_sum[key] : stats_sum[key]) + 4.0 * count;
      if (real'(entry[207:144]) - stats_square[key] > tolerance || real'(entry[207:144]) - stats_square[key] < -tolerance) begin
        fail("statistics", $sformatf("path %s master %020h sum of squares %0d, model %0.1f", port_names[p], entry[79:0], entry[207:144], stats_square[key]));
      end
    end
    if (masters != expected_masters) begin
      fail("statistics", $sformatf("path %s holds %0d masters, expected %0d", port_names[p], masters, expected_masters));
    end
  endtask

  // identities whose 6-bit groups cancel under an XOR fold
  function automatic logic [79:0] colliding_master(int k);
    return {64'h0050_C2FF_FE00_0000 ^ 64'(k) ^ (64'(k) << 6) ^ (64'(k) << 24), 16'd1};
  endfunction

  function automatic frame stats_sync(int p, logic [79:0] master, logic [15:0] sequence_id, real offset_ns);
    ptp_message message;
    message = sync_message(master, sequence_id);
    message.body_timestamp = clock_model.timestamp_at($realtime - offset_ns);
    message.correction = 64'($urandom_range(0, 20)) << 16;
    return rx_ptp(p, message, layer2());
  endfunction

  // interrupts: bit 4 is predicted from SYNC_EXPIRED read at quiet times, bits 0 to 3 are taken from the read
  irq_model irq_expected;
  logic [31:0] expired_seen;

  task automatic write_irq_enable(logic [31:0] data);
    irq_expected.write_enable(data, 4'hF);
    write_register(REG_IRQ_ENABLE, data);
  endtask

  task automatic clear_irq(logic [31:0] data, logic [3:0] strobe);
    logic [1:0] response;
    irq_expected.write_status(data, strobe);
    axi_write(REG_IRQ_STATUS, data, strobe, response);
    if (response !== RESP_OKAY) begin
      fail("axi_response", $sformatf("write of IRQ_STATUS answered %02b", response));
    end
  endtask

  // a copy is removed SYNC_EXPIRY to SYNC_EXPIRY + 1 ticks after it arrives and counted by the scrub later,
  // so the wait adds one more tick and 1 us
  task automatic wait_expired(real pushed);
    real deadline;
    deadline = pushed + 1024.0 * core_period * real'(sync_expiry_units + 2) + 1000.0;
    if ($realtime < deadline) begin
      wait_ns(deadline - $realtime);
    end
  endtask

  task automatic count_expiries(output int events);
    logic [31:0] count;
    read_register(REG_SYNC_EXPIRED, count);
    events = int'(count - expired_seen);
    if (events != 0) begin
      irq_expected.raise(IRQ_SYNC_EXPIRED);
    end
    expired_seen = count;
  endtask

  task automatic check_irq(string what);
    logic [31:0] status;
    logic [31:0] enable;
    read_register(REG_IRQ_STATUS, status);
    read_register(REG_IRQ_ENABLE, enable);
    if (status[IRQ_SYNC_EXPIRED] !== irq_expected.status[IRQ_SYNC_EXPIRED]) begin
      fail("irq_expiry", $sformatf("%s: IRQ_STATUS reads %08h, bit 4 expected %0d", what, status, irq_expected.status[IRQ_SYNC_EXPIRED]));
    end
    if ((status & ~IRQ_USED) !== 32'd0) begin
      fail("irq_unused", $sformatf("%s: IRQ_STATUS reads %08h, bits 31 to 5 set", what, status));
    end
    if (enable !== irq_expected.enable) begin
      fail("irq_enable", $sformatf("%s: IRQ_ENABLE reads %08h, expected %08h", what, enable, irq_expected.enable));
    end
    irq_expected.status[3:0] = status[3:0];

    // both reads followed the last write by more than the two core and one cfg cycle that axi_irq may lag
    if (axi_irq !== irq_expected.irq()) begin
      fail("irq_output", $sformatf("%s: axi_irq is %b with IRQ_STATUS %08h and IRQ_ENABLE %08h", what, axi_irq, status, enable));
    end
  endtask

  task automatic test_sync();
    frame f;
    logic [255:0] entry;
    logic [255:0] snapshot [64];
    logic [255:0] cleared;
    logic [31:0] value;
    int index;
    int paired;
    int events;
    real last_lonely;
    real asserted;
    real released;
    rx_ppm[0] = 40.0;
    rx_ppm[1] = -40.0;
    rx_ppm[2] = 0.0;
    tx_ppm = 0.0;
    sync_enable = 1;
    sync_expiry_units = sync_ticks(SYNC_EXPIRY_TEST_NS);
    bring_up(1);
    wait_ns(1000.0);
    paired = 0;

    // IRQ_STATUS and IRQ_ENABLE after reset and after writes of all ones
    irq_expected.reset();
    expired_seen = 0;
    check_irq("after reset");
    write_irq_enable(32'hFFFF_FFFF);
    check_irq("IRQ_ENABLE written with all ones");
    clear_irq(32'hFFFF_FFFF, 4'hF);
    check_irq("IRQ_STATUS written with all ones");
    write_irq_enable(32'h0);

    // pairs in both orders, the last sent 10 ms before its origin time so that its offset passes the 24-bit
    // minimum, then a copy whose partner comes after the expiry
    for (int k = 0; k < 20; k++) begin
      f = stats_sync(k % 2, master_identity(PORT_A, 40 + k % 4), 16'(100 + k), k == 19 ? -1.0e7 : 500.0);
      rx_plan[k % 2].push(f);
      wait_ns(300.0);
      f = stats_sync(1 - k % 2, master_identity(PORT_A, 40 + k % 4), 16'(100 + k), k == 19 ? -1.0e7 : 500.0);
      rx_plan[1 - k % 2].push(f);
      wait_ns(200.0);
      paired++;
    end
    rx_plan[PORT_A].push(stats_sync(PORT_A, master_identity(PORT_A, 40), 16'd500, 500.0));
    wait_ns(1024.0 * core_period * real'(sync_expiry_units) + 3000.0);
    rx_plan[PORT_B].push(stats_sync(PORT_B, master_identity(PORT_A, 40), 16'd500, 500.0));
    last_lonely = $realtime;
    drain(5000.0, "pairs");
    expect_register(REG_SYNC_PAIRED, paired, 32'hFFFF_FFFF, "SYNC_PAIRED");
    read_register(REG_SYNC_EXPIRED, value);
    if (value < 1) begin
      fail("sync_expiry", "SYNC_EXPIRED stayed 0 after a copy without partner");
    end
    wait_ns(1024.0 * core_period * real'(sync_expiry_units) + 1000.0);

    // IRQ_STATUS[4] from both copies of sequence 500, each expired without a partner
    wait_expired(last_lonely);
    count_expiries(events);
    if (events != 2) begin
      fail("sync_expiry", $sformatf("SYNC_EXPIRED grew by %0d for two copies without partner", events));
    end
    check_irq("two expiries, nothing enabled");
    write_irq_enable(32'h0000_000F);
    check_irq("bit 4 pending, bits 0 to 3 enabled");
    write_irq_enable(32'h0000_0010);
    check_irq("bit 4 pending and enabled");
    // an expiry in the very cycle of a clear is checked in the register block's unit bench, because the
    // cycle in which an expiry is counted cannot be told from the ports
    clear_irq(32'h0000_0010, 4'hE);
    check_irq("W1C of bit 4 without byte strobe 0");
    clear_irq(32'hFFFF_FFE0, 4'hF);
    check_irq("W1C of bits 31 to 5");
    clear_irq(32'h0000_0010, 4'hF);
    check_irq("W1C of bit 4");

    // one more copy without partner, now with IRQ_ENABLE[4] set
    rx_plan[PORT_B].push(stats_sync(PORT_B, master_identity(PORT_A, 41), 16'd501, 500.0));
    last_lonely = $realtime;
    drain(5000.0, "copy without partner");
    count_expiries(events);
    check_irq("copy pending before its expiry");
    wait_expired(last_lonely);
    count_expiries(events);
    if (events != 1) begin
      fail("sync_expiry", $sformatf("SYNC_EXPIRED grew by %0d for one copy without partner", events));
    end
    check_irq("expiry with IRQ_ENABLE[4] set");
    write_irq_enable(32'h0000_000F);
    check_irq("IRQ_ENABLE[4] cleared with bit 4 pending");
    write_irq_enable(32'h0000_0010);

    // R13: 64 masters on both paths, then a 65th
    for (int k = 0; k < 60; k++) begin
      rx_plan[PORT_A].push(stats_sync(PORT_A, colliding_master(k), 16'(k), 200.0 + 10.0 * real'(k)));
      rx_plan[PORT_B].push(stats_sync(PORT_B, colliding_master(k), 16'(k + 20000), 200.0 + 10.0 * real'(k)));
    end
    drain(10000.0, "64 masters");
    expect_register(REG_STATS_OVERFLOW, 32'd0, 32'hFFFF_FFFF, "STATS_OVERFLOW with 64 masters");
    rx_plan[PORT_A].push(stats_sync(PORT_A, colliding_master(64), 16'd1, 300.0));
    drain(5000.0, "65th master");
    // a full probe of the 64 entries may take up to 64 reads of three core cycles after delivery, well inside
    // 1 us at either grade
    wait_ns(1000.0);
    expect_register(REG_STATS_OVERFLOW, 32'd1, 32'hFFFF_FFFF, "STATS_OVERFLOW with a 65th master");
    expect_register(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS statistics overflow");
    check_statistics_table(PORT_A, 64);
    check_statistics_table(PORT_B, 64);

    // entry reads while path a probes the full table for masters it cannot take, so no entry may change
    for (int e = 0; e < 64; e++) begin
      read_entry(TABLE_STATS_A, e, 32, 3, snapshot[e]);
    end
    fork
      begin
        for (int k = 0; k < 10; k++) begin
          rx_plan[PORT_A].push(stats_sync(PORT_A, colliding_master(70 + k), 16'(600 + k), 300.0));
          wait_ns(190.0);
        end
      end
      begin
        wait_ns(150.0);
        for (int k = 0; k < 40; k++) begin
          index = (23 * k) % 64;
          read_entry(TABLE_STATS_A, index, 32, 3, entry);
          if (entry[95:0] !== snapshot[index][95:0]) begin
            fail("statistics_read", $sformatf("entry %0d read during probes gives %024h, %024h before", index, entry[95:0], snapshot[index][95:0]));
          end
        end
      end
    join
    drain(5000.0, "reads across probes");
    wait_ns(500.0);
    expect_register(REG_STATS_OVERFLOW, 32'd11, 32'hFFFF_FFFF, "STATS_OVERFLOW after ten masters more");

    // R16: clears of one entry aimed at every cycle of its update
    index = -1;
    for (int e = 0; e < 64 && index < 0; e++) begin
      read_entry(TABLE_STATS_A, e, 32, 3, entry);
      if (entry[80] && entry[79:0] == colliding_master(5)) begin
        index = e;
      end
    end
    if (index < 0) begin
      fail("statistics_clear", "master 5 has no statistics entry");
    end else begin
      for (int delay = 0; delay < 24; delay++) begin
        f = stats_sync(PORT_A, colliding_master(5), 16'(1000 + delay), 250.0);
        rx_plan[PORT_A].push(f);
        while (f.sample_time == 0.0) begin
          wait_core_cycles(1);
        end
        wait_core_cycles(4 + delay);
        for (int w = 0; w < 8; w++) begin
          write_register(TABLE_STATS_A + 16'(32 * index + 4 * w), 32'd0);
        end
        wait_ns(300.0);
        read_entry(TABLE_STATS_A, index, 32, 8, entry);
        if (entry != '0 && !(entry[80] && entry[79:0] == colliding_master(5) && entry[95:81] == 15'd1)) begin
          fail("statistics_clear", $sformatf("clear %0d cycles into an update left count %0d valid %0d", delay, entry[95:81], entry[80]));
        end
        for (int w = 0; w < 8; w++) begin
          write_register(TABLE_STATS_A + 16'(32 * index + 4 * w), 32'd0);
        end
      end
    end
    drain(5000.0, "clears");

    // R16: whole-entry reads while updates land
    fork
      begin
        for (int k = 0; k < 12; k++) begin
          rx_plan[PORT_B].push(stats_sync(PORT_B, colliding_master(7), 16'(2000 + k), 20000.0 * real'(k + 1)));
          wait_ns(150.0);
        end
      end
      begin
        for (int k = 0; k < 40; k++) begin
          index = -1;
          for (int e = 0; e < 64 && index < 0; e++) begin
            read_entry(TABLE_STATS_B, e, 32, 3, entry);
            if (entry[80] && entry[79:0] == colliding_master(7)) begin
              index = e;
            end
          end
          if (index >= 0) begin
            read_entry(TABLE_STATS_B, index, 32, 8, entry);
            if (real'($signed(entry[255:232])) < 20000.0 * real'(entry[95:81] - 1) - 50.0) begin
              fail("statistics_read", $sformatf("read of 8 words mixes count %0d with maximum %0d", entry[95:81], $signed(entry[255:232])));
            end
          end
        end
      end
    join
    drain(5000.0, "reads across updates");

    // 64 Syncs pending together, then their partners
    for (int k = 0; k < 64; k++) begin
      rx_plan[PORT_A].push(stats_sync(PORT_A, master_identity(PORT_B, 50), 16'((k << 7) ^ k), 300.0));
    end
    wait_ns(2500.0);
    for (int k = 0; k < 64; k++) begin
      rx_plan[PORT_B].push(stats_sync(PORT_B, master_identity(PORT_B, 50), 16'((k << 7) ^ k), 300.0));
    end
    drain(10000.0, "64 pending");
    paired += 64;
    expect_register(REG_SYNC_PAIRED, paired, 32'hFFFF_FFFF, "SYNC_PAIRED after 64 pending pairs");

    // a core reset clears bit 4 of both registers; no clear was written since the expiry of sequence 501
    write_irq_enable(32'hFFFF_FFFF);
    check_irq("bit 4 set and enabled before the core reset");
    lenient_window(1, 1, 3'b111, $realtime - 300.0, $realtime + 1.0e9);
    time_valid_expected = 0;
    pulse_reset(0, asserted, released);
    model_reset();
    irq_expected.reset();
    expired_seen = 0;
    wait_core_ready();
    check_irq("after a core reset");
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after a core reset");
    check_reset_increment("after the core reset");
    check_reset_ticks("after the core reset");
    end_lenient_windows();
  endtask

  // reset release: edges on which the ports reopen, and the first frames after a reset of each domain
  localparam int RX_REOPEN_EDGE = 6;
  localparam int CFG_REOPEN_EDGE = 4;
  localparam int CORE_AXI_REOPEN_EDGE = 67;

  real core_edge_time;
  bit closed_check;

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
  end

  // outputs held low by a reset, judged in every core cycle of the release test
  always @(negedge core_clk) begin
    if (closed_check) begin
      for (int p = 0; p < PORTS; p++) begin
        if (core_rst_n === 1'b0 && core_held_at_core >= 2 && fab_rx_valid[p] !== 1'b0) begin
          fail("closed_output", $sformatf("fab_rx_%s_valid is %b on core edge %0d of the core reset", port_names[p], fab_rx_valid[p], core_held_at_core));
        end
        if (core_rst_n === 1'b0 && core_held_at_core >= 3 && fab_tx_ready[p] !== 1'b0) begin
          fail("closed_output", $sformatf("fab_tx_%s_ready is %b on core edge %0d of the core reset", port_names[p], fab_tx_ready[p], core_held_at_core));
        end
        if (tx_rst_n === 1'b0 && tx_held_at_core >= 3 && fab_tx_ready[p] !== 1'b0) begin
          fail("closed_output", $sformatf("fab_tx_%s_ready is %b on core edge %0d of the transmit reset", port_names[p], fab_tx_ready[p], tx_held_at_core));
        end
      end
    end
  end

  // two phases of a core cycle, 0.35 and 0.65 ns at 1.125 GHz
  function automatic real reopen_phase(int phase);
    return core_period * (0.39375 + 0.3375 * real'(phase) + reopen_skew);
  endfunction

  // an rx_clk_X edge that follows a core_clk edge by a set delay, to within 0.135 core cycles (0.12 ns at
  // 1.125 GHz). At 1.25 GHz a receive cycle is exactly 3.2 core cycles, so without an offset its edges take only
  // five phases, 0.16 ns apart, and the window widens by 0.045 cycles after every 64 receive edges that miss it.
  // By the 256th edge it spans 0.315 cycles, so the check fails there and the test goes on from that edge
  task automatic rx_edge_after_core(int p, real delay);
    real since;
    real width;
    int edges;
    bit found;
    width = 0.135 * core_period;
    edges = 0;
    do begin
      @(posedge rx_clk[p]);
      since = $realtime - core_edge_time;
      edges++;
      if (edges % 64 == 0) begin
        width += 0.045 * core_period;
      end
      found = since >= delay && since < delay + width;
    end while (!found && edges < 256);
    if (!found) begin
      fail("reopen_window", $sformatf("port %s: none of %0d receive edges came %0.3f to %0.3f ns after a core edge", port_names[p],
                                      edges, delay, delay + width));
    end
  endtask

  // one receive reset released at a set phase, with a frame whose /S/ is sampled on edge start_edge after the release
  task automatic receive_reopen(int p, real phase, int start_edge, output bit delivered);
    frame f;
    real release_edge;
    int edge_seen;
    f = rx_plain(p, 64);
    f.lane = 0;
    f.may_drop = 1;
    rx_edge_after_core(p, phase);
    #0.05;
    rx_rst_n[p] = 1'b0;
    wait_ns(12.0);
    @(posedge rx_clk[p]);
    #0.05;
    rx_rst_n[p] = 1'b1;
    @(posedge rx_clk[p]);
    release_edge = $realtime;
    repeat (start_edge - 3) @(posedge rx_clk[p]);
    #0.05;
    rx_plan[p].push(f);
    drain(600.0, "receive reopening");
    edge_seen = $rtoi((f.sample_time - release_edge) / rx_period(p) + 0.5) + 1;
    if (edge_seen != start_edge) begin
      fail("reopen_setup", $sformatf("port %s /S/ sampled on edge %0d after the release, planned %0d", port_names[p], edge_seen, start_edge));
    end
    delivered = 0;
    for (int k = 0; k < rx_delivered[p].size(); k++) begin
      if (rx_delivered[p].at(k).serial == f.serial) begin
        delivered = 1;
      end
    end
    if (delivered) begin
      note($sformatf("port %s, phase %0.2f ns: /S/ on edge %0d after the receive release, received", port_names[p], phase, edge_seen));
    end else begin
      note($sformatf("port %s, phase %0.2f ns: /S/ on edge %0d after the receive release, dropped", port_names[p], phase, edge_seen));
    end
    clear_statistics();
  endtask

  // the AXI ready signals after a release, counted in cfg edges from the release edge. The reset changes 0.3 ns
  // after a cfg edge, which is before the next core edge at either grade
  task automatic axi_reopen(bit core, int expected_edge);
    int edge_count;
    bit seen;
    string name;
    name = "cfg";
    if (core) begin
      name = "core";
    end
    @(posedge cfg_clk);
    #0.3;
    if (core) begin
      core_rst_n = 1'b0;
    end else begin
      cfg_rst_n = 1'b0;
    end
    wait_ns(12.0);
    @(posedge cfg_clk);
    #0.3;
    if (core) begin
      core_rst_n = 1'b1;
    end else begin
      cfg_rst_n = 1'b1;
    end
    edge_count = 0;
    seen = 0;
    while (!seen && edge_count < 400) begin
      @(posedge cfg_clk);
      edge_count++;
      @(negedge cfg_clk);
      seen = axi_arready === 1'b1;
      if ({axi_awready, axi_wready, axi_arready} !== {3{seen}}) begin
        fail("axi_reopen", $sformatf("AXI ready signals %b%b%b after cfg edge %0d of the %s release", axi_awready, axi_wready, axi_arready,
                                     edge_count, name));
      end
    end
    note($sformatf("AXI ready rises on cfg edge %0d after the %s release", edge_count, name));
    if (edge_count != expected_edge) begin
      fail("axi_reopen", $sformatf("AXI ready rose on cfg edge %0d after the %s release, expected %0d", edge_count, name, expected_edge));
    end
  endtask

  // first frames of every kind on every port, judged whole by the monitors
  task automatic first_frames(string what);
    encapsulation udp;
    for (int p = 0; p < PORTS; p++) begin
      udp = new(0, 0, 1, 0);
      rx_plan[p].push(rx_ptp(p, sync_message(master_identity(p, 30), 16'h0100), udp));
      rx_plan[p].push(rx_ptp(p, sync_message(master_identity(p, 31), 16'h0101), layer2()));
      rx_plan[p].push(rx_plain(p, 64 + 5 * p));
      tx_plan[p].push(tx_ptp(p, sync_message(master_identity(p, 32), 16'h0200), udp, 300.0, 32'h0002_8000));
      tx_plan[p].push(tx_plain(p, 67 + p));
    end
    drain(12000.0, what);
    for (int p = 0; p < PORTS; p++) begin
      if (rx_delivered[p].size() != 3 || tx_wire[p].size() != 2) begin
        fail("first_frames", $sformatf("%s: port %s delivered %0d of 3 and sent %0d of 2 frames", what, port_names[p],
                                       rx_delivered[p].size(), tx_wire[p].size()));
      end
    end
    clear_statistics();
  endtask

  task automatic test_release();
    bit delivered;
    real asserted;
    real released;
    real capture_instant;
    logic [31:0] control;
    frame f;
    encapsulation fragment;
    closed_check = 1;
    bring_up(1);

    // each receive reset at two phases of core_clk away from the release edge, with /S/ one edge before and on the reopening edge
    for (int p = 0; p < PORTS; p++) begin
      for (int phase = 0; phase < 2; phase++) begin
        receive_reopen(p, reopen_phase(phase), RX_REOPEN_EDGE - 1, delivered);
        if (delivered) begin
          fail("receive_reopen", $sformatf("port %s received a frame whose /S/ came on edge %0d after the release", port_names[p], RX_REOPEN_EDGE - 1));
        end
        receive_reopen(p, reopen_phase(phase), RX_REOPEN_EDGE, delivered);
        if (!delivered) begin
          fail("receive_reopen", $sformatf("port %s dropped a frame whose /S/ came on edge %0d after the release", port_names[p], RX_REOPEN_EDGE));
        end
      end
    end

    // cfg reset alone, which keeps the registers
    read_register(REG_CONTROL, control);
    axi_reopen(0, CFG_REOPEN_EDGE);
    expect_register(REG_CONTROL, control, 32'hFFFF_FFFF, "CONTROL after the cfg reset");

    // transmit reset while every port sends a burst
    wait_ns(8000.0);
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 6; k++) begin
        tx_plan[p].push(tx_plain(p, 64 + 8 * k));
      end
    end
    wait_ns(120.0);
    pulse_reset(2, asserted, released);
    drain(12000.0, "transmit reset in a burst");
    end_lenient_windows();
    clear_statistics();
    first_frames("after the transmit reset");

    // core reset while a fragmented IPv4 frame, whose header is bad, is parsed on every port
    fragment = new(0, 0, 1, 0);
    fragment.fragment = 1;
    for (int p = 0; p < PORTS; p++) begin
      f = rx_ptp(p, sync_message(master_identity(p, 33), 16'h0300), fragment);
      rx_plan[p].push(f);
    end
    wait_ns(60.0);
    lenient_window(1, 1, 3'b111, $realtime - 300.0, $realtime + 1.0e9);
    time_valid_expected = 0;
    axi_reopen(1, CORE_AXI_REOPEN_EDGE);
    drain(1000.0, "core reset");
    model_reset();
    wait_core_ready();
    check_reset_increment("after the core reset");
    check_reset_ticks("after the core reset");
    program_block(1, 1);
    pulse_time_load(1, capture_instant);
    end_lenient_windows();
    clear_statistics();
    first_frames("after the core reset");
  endtask

  // run control
  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    note($sformatf("test %s ends, %0.1f%% of its watchdog", test_name, watchdog_ns > 0.0 ? 100.0 * $realtime / watchdog_ns : 0.0));
    note($sformatf("transmit latency, acceptance to the launch of /S/: %0d frames, worst %0.3f ns, bound %0.3f ns at the nominal transmit clock", tx_latency_count,
                   tx_latency_worst, 9.0 * core_period + 5.0 * RX_NOMINAL_PERIOD));
    log.summary();
    if (log.failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d failures", test_name, log.failures);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    while ($realtime < watchdog_ns) begin
      #1000.0;
    end
    fail("watchdog", $sformatf("test %s still running after %0.0f ns (%0.0f core cycles)", test_name, watchdog_ns, watchdog_ns / core_period));
    finish_run();
  end

  initial begin : main
    int seed;
    core_period = 0.0;
    started = 0;
    watchdog_ns = 0.0;
    finished = 0;
    check_bounds = 1;
    check_word_latency = 0;
    serial_next = 1;
    tx_cycle = 0;
    pairing = new();
    irq_expected = new();
    expired_seen = 0;
    time_valid_expected = 0;
    sync_enable = 1;
    sync_expiry_ns = 1.0e9;
    port_enabled = 3'b111;
    pdelay_enabled = 3'b000;
    domain_number = 8'd0;
    load_sec = 48'd1_700_000_000;
    load_ns = 30'd999_990_000;
    axi_bready_delay = 2;
    for (int p = 0; p < PORTS; p++) begin
      rx_ppm[p] = 0.0;
      rx_ready_percent[p] = 100;
      rx_ready_hold[p] = 0;
      tx_bubble_percent[p] = 0;
      tx_offer[p] = 1;
      link_delay_expected[p] = '0;
      link_delay_exact[p] = 1;
    end
    tx_ppm = 0.0;
    for (int p = 0; p < PORTS; p++) begin
      rx_plan[p] = new();
      rx_expected[p] = new();
      rx_sent[p] = new();
      tx_plan[p] = new();
      tx_expected[p] = new();
      tx_wire[p] = new();
      rx_delivered[p] = new();
      peer_requests[p] = new();
      engine_requests[p] = new();
      engine_answers[p] = new();
      rx_lenient_from[p] = new();
      rx_lenient_to[p] = new();
      tx_lenient_from[p] = new();
      tx_lenient_to[p] = new();
      model_samples[p] = new();
    end
    clear_statistics();

    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    rx_rst_n = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    fab_time_load = 1'b0;
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    // a run without +period_ns stops here. A default period would suit one grade's RTL only, and the calibration
    // run, which reads neither the table nor the reset values, would pass on the other
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0) begin
      core_period = 0.0;
      fail("period", "no +period_ns, so the core grade is unknown");
      finish_run();
      disable main;
    end
    $display("test %s, core period %0.6f ns", test_name, core_period);
    clock_model = new(core_period);

    // the grade's reset values, which no knob changes
    increment_at_reset = nominal_increment(core_period);
    pdelay_interval_at_reset = whole_ticks(PDELAY_INTERVAL_RESET_NS, core_period);
    sync_expiry_at_reset = whole_ticks(SYNC_EXPIRY_RESET_NS, core_period);
    note($sformatf("reset values expected: increment %09h, Pdelay interval %0d and Sync expiry %0d ticks", increment_at_reset,
                   pdelay_interval_at_reset, sync_expiry_at_reset));

    // the grade's settings, which knobs may override
    increment_nominal = increment_at_reset;
    if ($value$plusargs("increment=%h", increment_nominal)) begin
      note($sformatf("increment %09h from the knob", increment_nominal));
    end
    pdelay_knob = $value$plusargs("pdelay_interval=%d", pdelay_knob_value);
    sync_knob = $value$plusargs("sync_expiry=%d", sync_knob_value);
    increment_stage = increment_nominal;
    pdelay_interval_units = pdelay_ticks(PDELAY_INTERVAL_NS);
    sync_expiry_units = sync_ticks(SYNC_EXPIRY_NS);
    note($sformatf("increment %09h, Pdelay interval %0d and Sync expiry %0d in ticks of 1,024 core cycles", increment_nominal,
                   pdelay_interval_units, sync_expiry_units));

    // knobs that skew the input of one bound, for runs that must fail it
    if ($value$plusargs("count_bound_period_ns=%f", count_bound_period)) begin
      note($sformatf("the bounds of PDELAY_REQ_TX and LINK_DELAY_COUNT take a core period of %0.6f ns from the knob", count_bound_period));
    end else begin
      count_bound_period = core_period;
    end
    if ($value$plusargs("reopen_skew=%f", reopen_skew)) begin
      note($sformatf("the receive reopening phases move by %0.3f core cycles from the knob", reopen_skew));
    end else begin
      reopen_skew = 0.0;
    end

    started = 1;
    if (!(test_name inside {"workload", "calibration", "burst_ppm", "stall", "backpressure", "time", "resets", "errors", "pdelay", "sync", "release",
                         "abort_follow", "tx_reset_frame", "short_header", "load_egress", "comp_change", "long_residence",
                         "pdelay_disable", "rx_early_end", "offset_sign", "abort_latency", "enable_slot", "cases"})) begin
      start_watchdog(1_125);
      fail("test", $sformatf("unknown test %s", test_name));
      finish_run();
    end
  end


  // tests of single transmit, time and port cases
  `include "atoll_tc_tb_transmit.svh"
  `include "atoll_tc_tb_time.svh"
  `include "atoll_tc_tb_ports.svh"

  // the eleven single cases one after another in one run, each from the bench's settings at the start of a run.
  // sign-off takes twelve runs at most, so this run stands for the eleven there.
  task automatic case_defaults();
    end_lenient_windows();
    drain(20000.0, "end of a case");
    check_bounds = 1;
    check_word_latency = 0;
    time_valid_expected = 0;
    sync_enable = 1;
    sync_expiry_ns = 1.0e9;
    port_enabled = 3'b111;
    pdelay_enabled = 3'b000;
    domain_number = 8'd0;
    load_sec = 48'd1_700_000_000;
    load_ns = 30'd999_990_000;
    for (int p = 0; p < PORTS; p++) begin
      rx_ppm[p] = 0.0;
      rx_ready_percent[p] = 100;
      rx_ready_hold[p] = 0;
      tx_bubble_percent[p] = 0;
      tx_offer[p] = 1;
      link_delay_expected[p] = '0;
      link_delay_exact[p] = 1;
    end
    tx_ppm = 0.0;
    clear_statistics();
  endtask

  initial begin : run_cases
    wait (started);
    if (test_name == "cases") begin
      start_watchdog(720_000);
      test_abort_follow();
      case_defaults();
      test_tx_reset_frame();
      case_defaults();
      test_short_header();
      case_defaults();
      test_load_egress();
      case_defaults();
      test_comp_change();
      case_defaults();
      test_long_residence();
      case_defaults();
      test_pdelay_disable();
      case_defaults();
      test_rx_early_end();
      case_defaults();
      test_offset_sign();
      case_defaults();
      test_abort_latency();
      case_defaults();
      test_enable_slot();
      finish_run();
    end
  end

  // one process per test keeps each coroutine small
  initial begin : run_workload
    wait (started);
    if (test_name == "workload") begin
      start_watchdog(67_500);
      test_workload();
      finish_run();
    end
  end

  initial begin : run_calibration
    wait (started);
    if (test_name == "calibration") begin
      start_watchdog(67_500);
      test_calibration();
      finish_run();
    end
  end

  initial begin : run_burst_ppm
    wait (started);
    if (test_name == "burst_ppm") begin
      start_watchdog(562_500);
      test_burst_ppm();
      finish_run();
    end
  end

  initial begin : run_stall
    wait (started);
    if (test_name == "stall") begin
      start_watchdog(90_000);
      test_stall();
      finish_run();
    end
  end

  initial begin : run_backpressure
    wait (started);
    if (test_name == "backpressure") begin
      start_watchdog(225_000);
      test_backpressure();
      finish_run();
    end
  end

  initial begin : run_time
    wait (started);
    if (test_name == "time") begin
      start_watchdog(168_750);
      test_time();
      finish_run();
    end
  end

  initial begin : run_resets
    wait (started);
    if (test_name == "resets") begin
      start_watchdog(337_500);
      test_resets();
      finish_run();
    end
  end

  initial begin : run_errors
    wait (started);
    if (test_name == "errors") begin
      start_watchdog(168_750);
      test_errors();
      finish_run();
    end
  end

  initial begin : run_pdelay
    wait (started);
    if (test_name == "pdelay") begin
      start_watchdog(168_750);
      test_pdelay();
      finish_run();
    end
  end

  initial begin : run_release
    wait (started);
    if (test_name == "release") begin
      start_watchdog(112_500);
      test_release();
      finish_run();
    end
  end

  initial begin : run_sync
    wait (started);
    if (test_name == "sync") begin
      start_watchdog(337_500);
      test_sync();
      finish_run();
    end
  end

endmodule
