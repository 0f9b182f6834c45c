`timescale 1ps/1fs

module atoll_rx_path_tb;
  import atoll_pkg::*;

  localparam real CORE_PERIOD = 888.889;
  localparam real NOMINAL_RX_PERIOD = 2560.0;
  localparam real LANE4_OFFSET = 1.28;
  localparam int STALL_CYCLES = 70000;

  // clocks with a random phase and the receive clock offset by +ppm
  real rx_period;
  real ppm;
  real core_phase;
  real rx_phase;
  int seed;
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;

  initial begin
    if (!$value$plusargs("ppm=%f", ppm)) begin
      ppm = 0.0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rx_period = NOMINAL_RX_PERIOD * (1.0 + ppm * 1.0e-6);
    core_phase = real'($urandom % 1000) * CORE_PERIOD / 1000.0;
    rx_phase = real'($urandom % 1000) * rx_period / 1000.0;
  end

  initial begin
    #1;
    #(core_phase);
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #1;
    #(rx_phase);
    forever begin
      #(rx_period / 2.0);
      rx_clk = ~rx_clk;
    end
  end

  // resets, arranged as in the top
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic core_close;
  logic core_rst;
  logic rx_close;
  logic rx_rst;
  logic rx_close_at_core;
  logic rx_rst_at_core;
  logic core_close_at_rx;
  logic core_rst_at_rx;

  atoll_reset_sync u_core_reset (.clk(core_clk), .rst_n_in(core_rst_n), .scan_mode(1'b0), .close(core_close), .rst(core_rst));
  atoll_reset_sync u_rx_reset (.clk(rx_clk), .rst_n_in(rx_rst_n), .scan_mode(1'b0), .close(rx_close), .rst(rx_rst));
  atoll_reset_sync u_rx_reset_at_core (.clk(core_clk), .rst_n_in(rx_rst_n), .scan_mode(1'b0), .close(rx_close_at_core), .rst(rx_rst_at_core));
  atoll_reset_sync u_core_reset_at_rx (.clk(rx_clk), .rst_n_in(core_rst_n), .scan_mode(1'b0), .close(core_close_at_rx), .rst(core_rst_at_rx));

  // local time and its copy into the receive domain
  cfg_t cfg;
  logic time_load = 1'b0;
  local_time_t time_now;
  local_time_t captured_time;
  increment_t increment;
  logic [15:0] cycle_count;
  logic [15:0] cycle_gray;
  logic time_valid;
  logic [15:0] count_gray;
  logic count_valid;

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
    .captured_time(captured_time)
  );

  atoll_time_copy u_time_copy (
    .core_clk(core_clk),
    .cycle_gray(cycle_gray),
    .core_running(!core_rst),
    .clk(rx_clk),
    .count_gray(count_gray),
    .count_valid(count_valid)
  );

  // receive chain
  logic [63:0] pcs_data;
  logic [7:0] pcs_ctrl;
  logic wr_valid;
  logic [RX_ENTRY_WIDTH-1:0] wr_data;
  logic wr_ready;
  logic wr_open;
  logic [$clog2(ELASTIC_DEPTH+1)-1:0] wr_free;
  logic rd_valid;
  logic [RX_ENTRY_WIDTH-1:0] rd_data;
  logic rd_ready;
  logic rd_open;
  logic arrival;
  logic [RX_TAP_WIDTH-1:0] arrival_data;
  logic drop_toggle;
  logic core_ready = 1'b0;
  logic port_enable = 1'b1;
  logic [31:0] ingress_comp = '0;
  logic [31:0] link_delay = 32'h0012_3456;
  frame_word_t fab_word;
  logic [79:0] fab_ts;
  logic [31:0] fab_link_delay;
  logic [3:0] fab_flags;
  logic fab_valid;
  logic fab_ready = 1'b1;
  sync_query_t sync_query;
  sync_verdict_t sync_verdict;
  ptp_rx_msg_t rx_msg;
  port_events_t events;

  atoll_rx_front u_front (
    .clk(rx_clk),
    .rst(rx_rst),
    .pcs_data(pcs_data),
    .pcs_ctrl(pcs_ctrl),
    .count_gray(count_gray),
    .count_valid(count_valid),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .wr_ready(wr_ready),
    .wr_open(wr_open),
    .wr_free(wr_free),
    .drop_toggle(drop_toggle)
  );

  atoll_elastic #(
    .WIDTH(RX_ENTRY_WIDTH),
    .DEPTH(ELASTIC_DEPTH),
    .TAP_LSB(RX_TAP_LSB),
    .TAP_WIDTH(RX_TAP_WIDTH)
  ) u_buffer (
    .wr_clk(rx_clk),
    .wr_rst(rx_rst),
    .wr_peer_reset(core_rst_at_rx),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .wr_ready(wr_ready),
    .wr_open(wr_open),
    .wr_free(wr_free),
    .rd_clk(core_clk),
    .rd_rst(core_rst),
    .rd_peer_reset(rx_rst_at_core),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_ready(rd_ready),
    .rd_open(rd_open),
    .rd_arrival(arrival),
    .rd_arrival_data(arrival_data),
    .scan_enable(1'b0)
  );

  atoll_rx_path #(.PORT(PORT_A)) dut (
    .clk(core_clk),
    .rst(core_rst),
    .close(core_close),
    .core_ready(core_ready),
    .port_enable(port_enable),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_ready(rd_ready),
    .rd_open(rd_open),
    .arrival(arrival),
    .arrival_data(arrival_data),
    .drop_toggle(drop_toggle),
    .time_now(time_now),
    .increment(increment),
    .cycle_count(cycle_count),
    .time_valid(time_valid),
    .ingress_comp(ingress_comp),
    .link_delay(link_delay),
    .fab_word(fab_word),
    .fab_ts(fab_ts),
    .fab_link_delay(fab_link_delay),
    .fab_flags(fab_flags),
    .fab_valid(fab_valid),
    .fab_ready(fab_ready),
    .sync_query(sync_query),
    .sync_verdict(sync_verdict),
    .rx_msg(rx_msg),
    .events(events)
  );

  // Sync tracker stand-in: answers each query after 1 to 5 cycles, alternating selected and duplicate
  int verdict_delay_max = 4;
  bit verdict_slowest = 1'b0;
  int verdict_countdown = -1;
  bit verdict_next_selected = 1'b1;
  bit verdict_pending_selected;
  int verdict_of [int];
  int queries = 0;

  always @(posedge core_clk) begin
    sync_verdict <= '0;
    if (verdict_countdown == 0) begin
      sync_verdict.valid <= 1'b1;
      sync_verdict.selected <= verdict_pending_selected;
      sync_verdict.duplicate <= !verdict_pending_selected;
    end
    if (verdict_countdown >= 0) begin
      verdict_countdown = verdict_countdown - 1;
    end
    if (!core_rst && sync_query.valid) begin
      queries++;
      verdict_pending_selected = verdict_next_selected;
      verdict_of[int'(sync_query.sequence_id)] = verdict_next_selected ? 1 : 2;
      verdict_next_selected = !verdict_next_selected;
      verdict_countdown = verdict_slowest ? verdict_delay_max : int'($urandom % (verdict_delay_max + 1));
      if (verdict_countdown == 0) begin
        sync_verdict.valid <= 1'b1;
        sync_verdict.selected <= verdict_pending_selected;
        sync_verdict.duplicate <= !verdict_pending_selected;
      end
      verdict_countdown = verdict_countdown - 1;
    end
  end

  // local time of any instant, from the last core edge
  real edge_time = 0.0;
  real edge_local = 0.0;

  function automatic real local_of(local_time_t value);
    return real'(value.sec) * 1.0e9 + real'(value.ns) + real'(value.frac) / 4294967296.0;
  endfunction

  always @(posedge core_clk) begin
    #0.001;
    edge_time = $realtime - 0.001;
    edge_local = local_of(time_now);
  end

  function automatic real local_now();
    return edge_local + ($realtime - edge_time) / 1000.0 * (0.888888889 / (CORE_PERIOD / 1000.0));
  endfunction

  // PCS character stream: bit 8 marks a control character
  logic [8:0] chars [$];
  int driven_words = 0;
  real word_time [int];
  real word_local [int];

  always @(negedge rx_clk) begin
    for (int k = 0; k < 8; k++) begin
      logic [8:0] c;
      c = chars.size() > 0 ? chars.pop_front() : {1'b1, PCS_IDLE};
      pcs_data[8*k +: 8] <= c[7:0];
      pcs_ctrl[k] <= c[8];
    end
    driven_words++;
  end

  always @(posedge rx_clk) begin
    word_time[driven_words - 1] = $realtime;
    word_local[driven_words - 1] = local_now();
  end

  initial begin
    pcs_data = {8{PCS_IDLE}};
    pcs_ctrl = '1;
  end

  // frames as sent
  class frame_c;
    int id;
    int start_char;
    int length;
    byte unsigned bytes [$];
    bit bad;
    int error_at;
    bit ptp;
    int msg_type;
    int sequence_number;
    bit header_complete;
    int header_end;
    bit enabled;
    bit time_known;
    bit may_vanish;
    real compensation;
  endclass

  frame_c sent [$];
  int sent_count = 0;
  int char_base = 0;
  bit vanish_window = 1'b0;

  function automatic int chars_so_far();
    return driven_words * 8 + chars.size();
  endfunction

  // builds the frame bytes: SA carries the frame number so that a cut frame can still be identified
  task automatic build_frame(frame_c f, int length, int kind, int vlan);
    int ptp_at;
    f.bytes.delete();
    f.length = length;
    if (kind == 0) begin
      for (int i = 0; i < 6; i++) f.bytes.push_back(8'($urandom));
    end else begin
      f.bytes.push_back(8'h01);
      f.bytes.push_back(8'h1B);
      f.bytes.push_back(8'h19);
      f.bytes.push_back(8'h00);
      f.bytes.push_back(8'h00);
      f.bytes.push_back(8'h00);
    end
    f.bytes.push_back(8'h02);
    f.bytes.push_back(8'hA0);
    f.bytes.push_back(8'(f.id >> 24));
    f.bytes.push_back(8'(f.id >> 16));
    f.bytes.push_back(8'(f.id >> 8));
    f.bytes.push_back(8'(f.id));
    if (vlan) begin
      f.bytes.push_back(8'h81);
      f.bytes.push_back(8'h00);
      f.bytes.push_back(8'(1 + $urandom % 200));
      f.bytes.push_back(8'($urandom));
    end
    ptp_at = f.bytes.size() + 2;
    if (kind == 0) begin
      f.bytes.push_back(8'h08);
      f.bytes.push_back(8'h00);
      f.ptp = 0;
    end else begin
      f.bytes.push_back(8'h88);
      f.bytes.push_back(8'hF7);
      f.ptp = 1;
      f.msg_type = kind == 1 ? 0 : kind == 2 ? 2 : kind == 3 ? 3 : 8;
      f.sequence_number = f.id % 65536;
    end
    while (f.bytes.size() < length) begin
      int i;
      i = f.bytes.size() - ptp_at;
      if (f.ptp && i == 0) f.bytes.push_back(8'(f.msg_type));
      else if (f.ptp && i == 1) f.bytes.push_back(8'h02);
      else if (f.ptp && i == 30) f.bytes.push_back(8'(f.sequence_number >> 8));
      else if (f.ptp && i == 31) f.bytes.push_back(8'(f.sequence_number));
      else f.bytes.push_back(8'($urandom));
    end
    f.header_end = ptp_at + 32;
    f.header_complete = f.ptp && length >= f.header_end;
  endtask

  // one frame into the character stream, in lane 0 or 4 as the position falls or as forced
  task automatic send_frame(int length, int kind = 0, int vlan = 0, int lane = -1, int gap = 4,
                            int error_at = -1);
    frame_c f;
    int position;
    f = new();
    f.id = sent_count++;
    build_frame(f, length, kind, vlan);
    f.enabled = port_enable;
    f.compensation = real'($signed(ingress_comp)) / 65536.0;
    f.may_vanish = vanish_window;
    f.bad = length < 64 || error_at >= 0;
    f.error_at = error_at;
    if (error_at >= 0 && error_at < f.header_end) f.header_complete = 0;
    for (int i = 0; i < gap; i++) chars.push_back({1'b1, PCS_IDLE});
    while (chars_so_far() % 4 != 0) chars.push_back({1'b1, PCS_IDLE});
    if (lane == 0 && chars_so_far() % 8 != 0) begin
      for (int i = 0; i < 4; i++) chars.push_back({1'b1, PCS_IDLE});
    end
    if (lane == 4 && chars_so_far() % 8 != 4) begin
      for (int i = 0; i < 4; i++) chars.push_back({1'b1, PCS_IDLE});
    end
    f.start_char = chars_so_far();
    chars.push_back({1'b1, PCS_START});
    for (int i = 0; i < 6; i++) chars.push_back({1'b0, 8'h55});
    chars.push_back({1'b0, 8'hD5});
    for (int i = 0; i < length; i++) begin
      if (i == error_at) chars.push_back({1'b1, PCS_ERROR});
      else chars.push_back({1'b0, f.bytes[i]});
    end
    chars.push_back({1'b1, PCS_TERMINATE});
    sent.push_back(f);
  endtask

  task automatic wait_idle();
    while (chars.size() > 0) @(posedge rx_clk);
    repeat (40) @(posedge core_clk);
  endtask

  // fabric monitor and checks
  int errors = 0;
  int delivered = 0;
  int delivered_error = 0;
  int truncated = 0;
  int reset_cut = 0;
  int skipped_dropped = 0;
  int skipped_disabled = 0;
  int skipped_vanished = 0;
  int words_checked = 0;
  real latency_max = 0.0;
  real latency_max_other = 0.0;
  string latency_case = "";
  real latency_limit;
  bit check_latency = 1'b1;
  real ts_error_min [2];
  real ts_error_max [2];
  real ts_error_sum [2];
  int ts_count [2];
  real msg_error_min = 1.0e9;
  real msg_error_max = -1.0e9;
  int events_frame = 0;
  int events_dropped = 0;
  int events_overflow = 0;
  int events_event = 0;
  int msgs_seen = 0;
  ptp_rx_msg_t msgs [$];

  byte unsigned got [$];
  real got_times [$];
  bit got_first_error;
  logic [79:0] got_ts;
  logic [31:0] got_link_delay;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR at %0t: %s", $time, text);
  endtask

  function automatic real ts_value(logic [79:0] ts);
    return real'(ts[79:32]) * 1.0e9 + real'(ts[31:0]);
  endfunction

  function automatic real reference_of(frame_c f);
    int word;
    word = f.start_char / 8;
    if (!word_local.exists(word)) return -1.0;
    return word_local[word] + (f.start_char % 8 == 4 ? LANE4_OFFSET : 0.0) + f.compensation;
  endfunction

  task automatic check_frame(bit error_mark, logic [3:0] flags);
    frame_c f;
    int id;
    bit matched;
    real reference;
    real ts_error;
    bit is_truncated;
    bit expect_error;
    int lane;
    delivered++;
    if (error_mark) delivered_error++;
    id = -1;
    if (got.size() >= 12 && got[6] == 8'h02 && got[7] == 8'hA0) begin
      id = {got[8], got[9], got[10], got[11]};
    end
    matched = 0;
    while (sent.size() > 0 && !matched) begin
      f = sent[0];
      reference = reference_of(f);
      if (id >= 0 ? f.id == id : (reference >= 0.0 && ts_value(got_ts) - reference < 3.0 && ts_value(got_ts) - reference > -3.0)) begin
        matched = 1;
      end else begin
        void'(sent.pop_front());
        if (!f.enabled) skipped_disabled++;
        else if (f.may_vanish) skipped_vanished++;
        else skipped_dropped++;
      end
    end
    if (!matched) begin
      fail($sformatf("delivered frame of %0d bytes (id %0d) matches nothing sent", got.size(), id));
      return;
    end
    void'(sent.pop_front());
    if (!f.enabled) fail($sformatf("frame %0d delivered while the port was disabled", f.id));
    lane = f.start_char % 8 == 4 ? 1 : 0;
    // a frame ends at its /E/
    is_truncated = got.size() < (f.error_at >= 0 ? f.error_at : f.length);
    if (f.error_at >= 0 && !f.may_vanish && got.size() > f.error_at) begin
      fail($sformatf("frame %0d runs past its /E/ at byte %0d", f.id, f.error_at));
    end
    if (is_truncated && f.may_vanish) reset_cut++;
    else if (is_truncated) truncated++;
    for (int i = 0; i < got.size() && i < f.length; i++) begin
      if (got[i] != f.bytes[i]) begin
        fail($sformatf("frame %0d byte %0d is %02x, sent %02x (lane %0d, %0d of %0d bytes, error %0d)", f.id, i, got[i], f.bytes[i], lane * 4, got.size(), f.length, error_mark));
        break;
      end
    end
    if (got.size() > f.length) fail($sformatf("frame %0d has %0d bytes, sent %0d", f.id, got.size(), f.length));
    expect_error = f.bad || (f.ptp && f.header_complete && f.msg_type < 4 && !f.time_known);
    if (!is_truncated && error_mark != expect_error && !f.may_vanish) begin
      fail($sformatf("frame %0d (%0d bytes, lane %0d) error mark %0d, expected %0d", f.id, f.length, lane * 4, error_mark, expect_error));
    end
    if (is_truncated && !error_mark) fail($sformatf("frame %0d cut to %0d bytes without error", f.id, got.size()));
    if (!error_mark && got_times.size() != (f.length + 7) / 8) begin
      fail($sformatf("frame %0d of %0d bytes came in %0d words", f.id, f.length, got_times.size()));
    end

    // timestamp against the /S/ edge
    reference = reference_of(f);
    ts_error = ts_value(got_ts) - reference;
    if (!f.may_vanish && f.time_known) begin
      if (ts_error < ts_error_min[lane]) ts_error_min[lane] = ts_error;
      if (ts_error > ts_error_max[lane]) ts_error_max[lane] = ts_error;
      ts_error_sum[lane] += ts_error;
      ts_count[lane]++;
      if (ts_error > 1.0 || ts_error < -1.0) fail($sformatf("frame %0d ts error %f ns", f.id, ts_error));
    end
    if (got_link_delay != link_delay) fail("link delay");

    // flags with the last word
    if (!is_truncated) begin
      logic [3:0] expected;
      expected = '0;
      if (f.ptp && f.header_complete) begin
        expected[FLAG_EVENT] = f.msg_type < 4;
        expected[FLAG_PDELAY] = f.msg_type == 2 || f.msg_type == 3 || f.msg_type == 10;
        if (f.msg_type == 0 && error_mark) begin
          expected[FLAG_SELECTED] = flags[FLAG_SELECTED];
          expected[FLAG_DUPLICATE] = flags[FLAG_DUPLICATE];
        end else if (f.msg_type == 0) begin
          expected[FLAG_SELECTED] = verdict_of.exists(f.sequence_number) && verdict_of[f.sequence_number] == 1;
          expected[FLAG_DUPLICATE] = verdict_of.exists(f.sequence_number) && verdict_of[f.sequence_number] == 2;
        end
      end
      if (flags != expected && !f.may_vanish) fail($sformatf("frame %0d flags %b, expected %b (type %0d, %0d bytes, header end %0d, lane %0d)", f.id, flags, expected, f.msg_type, f.length, f.header_end, lane * 4));
    end

    // message report for every delivered frame whose PTP header was complete
    if (f.ptp && got.size() >= f.header_end) begin
      if (msgs.size() == 0) begin
        fail($sformatf("no message report for frame %0d", f.id));
      end else begin
        ptp_rx_msg_t m;
        real msg_error;
        m = msgs.pop_front();
        msg_error = local_of(m.ingress_time) - reference;
        if (m.msg_type != 4'(f.msg_type) || m.sequence_id != 16'(f.sequence_number)) fail($sformatf("message report for frame %0d", f.id));
        if (m.frame_error != error_mark) fail($sformatf("message report error mark for frame %0d", f.id));
        if (f.time_known && !f.may_vanish) begin
          if (msg_error < msg_error_min) msg_error_min = msg_error;
          if (msg_error > msg_error_max) msg_error_max = msg_error;
        end
      end
    end

    // latency per word from the receive edge that sampled its last byte
    if (check_latency && !is_truncated && !f.may_vanish) begin
      for (int w = 0; w < got_times.size(); w++) begin
        int last_byte;
        int character;
        real latency;
        last_byte = 8 * w + 7 < f.length - 1 ? 8 * w + 7 : f.length - 1;
        character = f.start_char + 8 + last_byte;
        latency = got_times[w] - word_time[character / 8];
        words_checked++;
        if (!(f.ptp && f.msg_type == 0) && latency > latency_max_other) latency_max_other = latency;
        if (latency > latency_max) begin
          latency_max = latency;
          latency_case = $sformatf("frame %0d word %0d of %0d, lane %0d, %0d bytes, %s", f.id, w, got_times.size(), lane * 4, f.length,
                                   f.ptp ? $sformatf("PTP type %0d", f.msg_type) : "not PTP");
        end
        if (latency > latency_limit) begin
          fail($sformatf("frame %0d word %0d latency %f ps (lane %0d, %0d bytes)", f.id, w, latency, lane * 4, f.length));
          for (int v = 0; v < got_times.size(); v++) begin
            $display("  word %0d out %0t sampled %0t", v, got_times[v], word_time[(f.start_char + 8 + (8 * v + 7 < f.length - 1 ? 8 * v + 7 : f.length - 1)) / 8]);
          end
        end
      end
    end
  endtask

  // control outputs stay known once out of reset (four-state simulators only)
  always @(posedge core_clk) begin
    if (core_rst_n && !core_rst && $isunknown({fab_valid, fab_word.last, fab_word.error, fab_flags, sync_query.valid,
                                                rx_msg.valid, events, rd_ready})) begin
      fail("unknown control output of the receive path");
    end
  end

  always @(posedge rx_clk) begin
    if (rx_rst_n && !rx_rst && $isunknown({wr_valid, drop_toggle})) begin
      fail("unknown control output of the receive front end");
    end
  end

  // conversions that wrap below or above the second
  int wraps_below = 0;
  int wraps_above = 0;

  always @(posedge core_clk) begin
    if (!core_rst && dut.push) begin
      if (dut.ns_same[30]) wraps_below++;
      else if (!dut.ns_above[30]) wraps_above++;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst) begin
      if (events.rx_frame) events_frame++;
      if (events.rx_dropped) events_dropped++;
      if (events.rx_overflow) events_overflow++;
      if (events.rx_event) events_event++;
      if (rx_msg.valid) begin
        msgs.push_back(rx_msg);
        msgs_seen++;
      end
    end
    if (fab_valid && fab_ready) begin
      if (got.size() == 0 && got_times.size() == 0) begin
        got_ts = fab_ts;
        got_link_delay = fab_link_delay;
      end
      if (!fab_word.last && fab_word.keep != 8'hFF) fail($sformatf("keep %02x before the last word", fab_word.keep));
      if (fab_word.last && ((fab_word.keep + 8'd1) & fab_word.keep) != 0) fail($sformatf("last keep %02x", fab_word.keep));
      for (int k = 0; k < 8; k++) begin
        if (fab_word.keep[k]) got.push_back(fab_word.data[8*k +: 8]);
      end
      got_times.push_back($realtime);
      if (fab_word.last) begin
        check_frame(fab_word.error, fab_flags);
        got.delete();
        got_times.delete();
      end
    end
  end

  // stimulus
  int stall_frames;

  task automatic random_traffic(int count, int min_length, int max_length, int ptp_percent, int bad_percent, int max_gap);
    for (int n = 0; n < count; n++) begin
      int length;
      int kind;
      int error_at;
      length = min_length + int'($urandom % (max_length - min_length + 1));
      kind = int'($urandom % 100) < ptp_percent ? 1 + int'($urandom % 4) : 0;
      error_at = -1;
      if (int'($urandom % 100) < bad_percent) begin
        if ($urandom % 2) length = 20 + int'($urandom % 44);
        else error_at = int'($urandom % length);
      end
      if (kind == 2 && length < 72) length = 72;
      send_frame(length, kind, int'($urandom % 4 == 0), -1, int'($urandom % (max_gap + 1)), error_at);
      sent[sent.size() - 1].time_known = time_valid;
      while (chars.size() > 400) @(posedge rx_clk);
    end
  endtask

  initial begin
    cfg = '0;
    cfg.increment_stage = 36'h0_E38E_38E4;
    cfg.load_arm = 1'b1;
    cfg.load_sec = 48'd5;
    cfg.load_ns = 30'd999_980_000;
    for (int l = 0; l < 2; l++) begin
      ts_error_min[l] = 1.0e9;
      ts_error_max[l] = -1.0e9;
      ts_error_sum[l] = 0.0;
      ts_count[l] = 0;
    end
    #1;
    latency_limit = 3.0 * rx_period + 6.0 * CORE_PERIOD;
    #20000;
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    repeat (200) @(negedge core_clk);
    core_ready = 1'b1;
    repeat (20) @(posedge core_clk);

    // event frames before the time is loaded end in error
    $display("phase: before time load");
    for (int n = 0; n < 6; n++) begin
      send_frame(64 + n, 1 + n % 4, 0, n % 2 == 0 ? 0 : 4, 12);
      sent[sent.size() - 1].time_known = 1'b0;
    end
    wait_idle();

    @(negedge core_clk);
    time_load = 1'b1;
    @(negedge core_clk);
    time_load = 1'b0;
    repeat (5) @(posedge core_clk);

    $display("phase: mixed traffic across a second boundary");
    random_traffic(500, 64, 300, 30, 10, 20);
    wait_idle();

    $display("phase: minimum frames back to back, both lanes");
    for (int n = 0; n < 400; n++) begin
      int kind;
      kind = n % 5 == 0 ? 1 : 0;
      send_frame(64 + n % 4, kind, kind == 1 && n % 10 == 0, n % 2 == 0 ? 0 : 4, 4);
      sent[sent.size() - 1].time_known = 1'b1;
      while (chars.size() > 400) @(posedge rx_clk);
    end
    wait_idle();

    $display("phase: Sync frames with the slowest verdict");
    verdict_slowest = 1'b1;
    for (int n = 0; n < 60; n++) begin
      send_frame(n % 2 == 0 ? 66 : 90, 1, n % 2 == 0, 4, 4);
      sent[sent.size() - 1].time_known = 1'b1;
      while (chars.size() > 400) @(posedge rx_clk);
    end
    wait_idle();

    verdict_slowest = 1'b0;

    $display("phase: port disabled");
    @(negedge core_clk);
    port_enable = 1'b0;
    random_traffic(20, 64, 200, 30, 0, 12);
    wait_idle();
    @(negedge core_clk);
    port_enable = 1'b1;
    random_traffic(20, 64, 200, 30, 0, 12);
    wait_idle();

    $display("phase: fabric ready low for %0d core cycles", STALL_CYCLES);
    check_latency = 1'b0;
    fork
      begin
        random_traffic(40, 64, 200, 30, 0, 12);
        @(negedge core_clk);
        fab_ready = 1'b0;
        repeat (STALL_CYCLES) @(negedge core_clk);
        fab_ready = 1'b1;
      end
      begin
        random_traffic(3400, 64, 160, 30, 0, 12);
      end
    join
    wait_idle();

    $display("phase: random fabric back-pressure");
    fork
      begin
        random_traffic(300, 64, 300, 30, 5, 12);
        wait_idle();
      end
      begin
        while (chars.size() > 0) begin
          @(negedge core_clk);
          fab_ready = $urandom % 4 != 0;
        end
        @(negedge core_clk);
        fab_ready = 1'b1;
      end
    join
    wait_idle();

    // a large compensation either way moves conversions across the second boundary
    for (int side = 0; side < 2; side++) begin
      $display("phase: compensation of %s1000 ns across a second boundary", side == 0 ? "+" : "-");
      @(negedge core_clk);
      ingress_comp = side == 0 ? 32'(1000 * 65536) : -32'(1000 * 65536);
      cfg.load_sec = 48'd77 + 48'(side);
      cfg.load_ns = 30'd999_998_000;
      time_load = 1'b1;
      @(negedge core_clk);
      time_load = 1'b0;
      repeat (5) @(posedge core_clk);
      random_traffic(120, 64, 100, 30, 0, 4);
      wait_idle();
    end
    @(negedge core_clk);
    ingress_comp = '0;

    $display("phase: receive reset in mid-frame");
    check_latency = 1'b1;
    vanish_window = 1'b1;
    send_frame(1000, 0, 0, 0, 12);
    sent[sent.size() - 1].time_known = 1'b1;
    repeat (60) @(posedge rx_clk);
    rx_rst_n = 1'b0;
    repeat (4) @(posedge rx_clk);
    rx_rst_n = 1'b1;
    wait_idle();
    repeat (100) @(posedge core_clk);
    vanish_window = 1'b0;
    random_traffic(100, 64, 300, 30, 5, 12);
    wait_idle();
    repeat (200) @(posedge core_clk);

    // summary
    for (int l = 0; l < 2; l++) begin
      if (ts_count[l] > 0) begin
        $display("ts error lane %0d: %0d frames, min %.3f, max %.3f, mean %.3f ns", l * 4, ts_count[l],
                 ts_error_min[l], ts_error_max[l], ts_error_sum[l] / ts_count[l]);
      end
    end
    $display("ingress time (full precision) error: min %.3f, max %.3f ns", msg_error_min, msg_error_max);
    $display("latency: %0d words, max %.1f ps, limit %.1f ps (%s); max %.1f ps outside Sync frames",
             words_checked, latency_max, latency_limit, latency_case, latency_max_other);
    $display("sent %0d, delivered %0d (%0d with error, %0d cut), dropped %0d, disabled %0d, lost in reset %0d, cut by reset %0d, left %0d",
             sent_count, delivered, delivered_error, truncated, skipped_dropped, skipped_disabled, skipped_vanished, reset_cut, sent.size());
    $display("events: frames %0d, dropped %0d, overflow %0d, event %0d; reports %0d, queries %0d",
             events_frame, events_dropped, events_overflow, events_event, msgs_seen, queries);
    if (events_frame != delivered) fail($sformatf("rx_frame counted %0d, delivered %0d", events_frame, delivered));
    if (events_dropped != skipped_dropped) fail($sformatf("rx_dropped counted %0d, frames missing %0d", events_dropped, skipped_dropped));
    if (events_overflow != truncated) fail($sformatf("rx_overflow counted %0d, cut frames %0d", events_overflow, truncated));
    $display("conversions wrapped below the second %0d, above %0d", wraps_below, wraps_above);
    if (wraps_below == 0 || wraps_above == 0) fail("a second wrap of the conversion was not exercised");
    if (reset_cut == 0) fail("no frame was cut by the receive reset");
    if (sent.size() != 0) fail($sformatf("%0d frames never delivered", sent.size()));
    if (ts_count[0] == 0 || ts_count[1] == 0) fail("a lane saw no frames");
    for (int l = 0; l < 2; l++) begin
      if (ts_count[l] > 0 && (ts_error_sum[l] / ts_count[l] > 0.15 || ts_error_sum[l] / ts_count[l] < -0.15)) begin
        fail($sformatf("mean ts error of lane %0d is off centre", l * 4));
      end
    end
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #400000000;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
