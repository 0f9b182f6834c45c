`timescale 1ns/1fs
module atoll_tx_path_tb;
  import atoll_pkg::*;

  // clocks: the transmit period is scaled by +ppm=N (positive is a fast transmit clock)
  real ppm;
  real core_period;
  real tx_period;
  real tx_phase;
  int frame_total;
  string test_name;
  logic core_clk;
  logic tx_clk;
  logic core_rst_n;
  logic tx_rst_n;
  int resets_done;
  int core_edges_held;
  int tx_edges_held;
  logic port_enable;
  real time_reset_at;
  logic core_close;
  logic core_rst;
  logic tx_close;
  logic tx_rst;
  logic tx_close_at_core;
  logic tx_rst_at_core;
  logic core_close_at_tx;
  logic core_rst_at_tx;

  initial begin
    if (!$value$plusargs("ppm=%f", ppm)) ppm = 0.0;
    if (!$value$plusargs("frames=%d", frame_total)) frame_total = 400;
    if (!$value$plusargs("phase=%f", tx_phase)) tx_phase = 0.37;
    if (!$value$plusargs("test=%s", test_name)) test_name = "burst";
    core_period = 0.888889;
    tx_period = 2.56 / (1.0 + ppm * 1.0e-6);
    core_clk = 1'b0;
    tx_clk = 1'b0;
  end

  always begin
    #(core_period / 2.0);
    core_clk = !core_clk;
  end

  initial begin
    #(tx_phase);
    forever begin
      #(tx_period / 2.0);
      tx_clk = !tx_clk;
    end
  end

  // raw resets, synchronized into each domain as at the top
  initial begin
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    #40;
    tx_rst_n = 1'b1;
    core_rst_n = 1'b1;
  end

  atoll_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .scan_mode(1'b0),
    .close(core_close),
    .rst(core_rst)
  );

  atoll_reset_sync u_tx_reset (
    .clk(tx_clk),
    .rst_n_in(tx_rst_n),
    .scan_mode(1'b0),
    .close(tx_close),
    .rst(tx_rst)
  );

  atoll_reset_sync u_tx_reset_at_core (
    .clk(core_clk),
    .rst_n_in(tx_rst_n),
    .scan_mode(1'b0),
    .close(tx_close_at_core),
    .rst(tx_rst_at_core)
  );

  atoll_reset_sync u_core_reset_at_tx (
    .clk(tx_clk),
    .rst_n_in(core_rst_n),
    .scan_mode(1'b0),
    .close(core_close_at_tx),
    .rst(core_rst_at_tx)
  );

  // local time and the time copy
  cfg_t cfg;
  local_time_t time_now;
  increment_t increment;
  logic [15:0] cycle_count;
  logic [15:0] cycle_gray;
  logic time_valid;
  local_time_t captured_time;
  logic [15:0] count_gray;
  logic count_valid;
  logic [31:0] slot_count;
  slot_ref_t slot_ref;

  // +trim=1 or -1 loads an increment 100 ppm above or below nominal
  logic time_load;
  int trim;

  initial begin
    if (!$value$plusargs("trim=%d", trim)) trim = 0;
    cfg = '0;
    time_load = 1'b0;
    cfg.increment_stage = (trim > 0) ? 36'h0_E394_0C33 : (trim < 0) ? 36'h0_E388_6595 : 36'h0_E38E_38E4;
    forever begin
      @(negedge core_rst);
      @(posedge core_clk);
      if (trim != 0) begin
        cfg.load_arm <= 1'b1;
        time_load <= 1'b1;
        @(posedge core_clk);
        time_load <= 1'b0;
      end else begin
        cfg.adjust_strobe <= 1'b1;
        @(posedge core_clk);
        cfg.adjust_strobe <= 1'b0;
      end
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
    .captured_time(captured_time)
  );

  atoll_time_copy u_time_copy (
    .core_clk(core_clk),
    .cycle_gray(cycle_gray),
    .core_running(!core_rst),
    .clk(tx_clk),
    .count_gray(count_gray),
    .count_valid(count_valid)
  );

  atoll_tx_grid u_grid (
    .tx_clk(tx_clk),
    .tx_rst(tx_rst),
    .count_gray(count_gray),
    .count_valid(count_valid),
    .slot_count(slot_count),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .time_now(time_now),
    .increment(increment),
    .cycle_count(cycle_count),
    .slot_ref(slot_ref)
  );

  // transmit path of one port
  frame_word_t fab_word;
  logic [79:0] fab_ts;
  logic [31:0] fab_link_delay;
  logic fab_valid;
  logic fab_ready;
  engine_word_t engine_word;
  logic engine_ready;
  egress_report_t egress_report;
  logic [31:0] egress_comp;
  logic wr_valid;
  logic [TX_ENTRY_WIDTH-1:0] wr_data;
  logic wr_ready;
  logic wr_open;
  logic [$clog2(ELASTIC_DEPTH+1)-1:0] wr_free;
  port_events_t events;
  logic rd_valid;
  logic [TX_ENTRY_WIDTH-1:0] rd_data;
  logic rd_ready;
  logic rd_open;
  logic [63:0] pcs_data;
  logic [7:0] pcs_ctrl;

  assign engine_word = '0;
  assign egress_comp = 32'h0000_4000;

  atoll_rewriter #(.PORT(0)) u_rewriter (
    .clk(core_clk),
    .rst(core_rst),
    .close(core_close),
    .core_ready(!core_rst),
    .port_enable(port_enable),
    .tx_reset(tx_close_at_core),
    .fab_word(fab_word),
    .fab_ts(fab_ts),
    .fab_link_delay(fab_link_delay),
    .fab_valid(fab_valid),
    .fab_ready(fab_ready),
    .engine_word(engine_word),
    .engine_ready(engine_ready),
    .egress_report(egress_report),
    .time_now(time_now),
    .time_valid(time_valid),
    .slot_ref(slot_ref),
    .egress_comp(egress_comp),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .wr_ready(wr_ready),
    .wr_open(wr_open),
    .wr_free(wr_free),
    .events(events)
  );

  atoll_elastic #(
    .WIDTH(TX_ENTRY_WIDTH),
    .DEPTH(ELASTIC_DEPTH)
  ) u_buffer (
    .wr_clk(core_clk),
    .wr_rst(core_rst),
    .wr_peer_reset(tx_rst_at_core),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .wr_ready(wr_ready),
    .wr_open(wr_open),
    .wr_free(wr_free),
    .rd_clk(tx_clk),
    .rd_rst(tx_rst),
    .rd_peer_reset(core_rst_at_tx),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_ready(rd_ready),
    .rd_open(rd_open),
    .rd_arrival(),
    .rd_arrival_data(),
    .scan_enable(1'b0)
  );

  atoll_tx_format u_format (
    .clk(tx_clk),
    .rst(tx_rst),
    .close(tx_close),
    .peer_close(core_close_at_tx),
    .slot_count(slot_count),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_ready(rd_ready),
    .rd_open(rd_open),
    .pcs_data(pcs_data),
    .pcs_ctrl(pcs_ctrl)
  );

  // frames: a pure function of the frame number, so the checker can rebuild them
  localparam logic [15:0] LINK_DELAY_NS16 = 16'h8000;

  function automatic int frame_kind(int n);
    if (test_name == "mix") begin
      if (n % 7 == 2) return 2;
      if (n % 5 == 3) return 1;
      if (n % 13 == 6) return 3;
      if (n % 11 == 4) return 4;
    end
    return 0;
  endfunction

  function automatic int frame_length(int n);
    if (test_name != "mix") return 64;
    if (frame_kind(n) == 1) return 90 + (n % 5);
    return 64 + ((n * 7) % 9);
  endfunction

  function automatic logic [63:0] frame_cf(int n);
    return 64'(n) * 64'h3_0000 + 64'h1234;
  endfunction

  function automatic logic [7:0] payload_byte(int n, int i);
    int kind;
    int h;
    logic [63:0] cf;
    kind = frame_kind(n);
    h = (kind == 1) ? 42 : 14;
    cf = frame_cf(n);
    if (i < 6) return (i == 0) ? 8'h01 : (i == 1) ? 8'h1B : (i == 2) ? 8'h19 : 8'h00;
    if (i < 12) return 8'(8'h11 * (i - 5));
    if (kind == 2) begin
      if (i == 12) return 8'h88;
      if (i == 13) return 8'hB5;
      return 8'(n + i);
    end
    if (kind == 1) begin
      case (i)
        12: return 8'h08;
        13: return 8'h00;
        14: return 8'h45;
        20: return 8'h40;
        22: return 8'h40;
        23: return 8'h11;
        34: return 8'h01;
        35: return 8'h3F;
        36: return 8'h01;
        37: return 8'h3F;
        40: return 8'hAB;
        41: return 8'hCD;
        default: begin
          if (i < h) return 8'h00;
        end
      endcase
    end else if (i == 12) begin
      return 8'h88;
    end else if (i == 13) begin
      return 8'hF7;
    end
    if (i == h) return (kind == 3) ? 8'h08 : (kind == 4) ? 8'h01 : 8'h00;
    if (i == h + 1) return 8'h02;
    if (i >= h + 8 && i < h + 16) return cf[63 - 8 * (i - h - 8) -: 8];
    if (i == h + 30) return 8'(n >> 8);
    if (i == h + 31) return 8'(n);
    if (i < h + 44) return 8'h00;
    return 8'(n * 3 + i);
  endfunction

  function automatic logic [31:0] crc_bytes_step(logic [31:0] crc, logic [7:0] value);
    logic [31:0] result;
    result = crc ^ {24'd0, value};
    for (int b = 0; b < 8; b++) begin
      result = (result >> 1) ^ (result[0] ? 32'hEDB8_8320 : 32'd0);
    end
    return result;
  endfunction

  function automatic logic [31:0] frame_fcs(int n);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < frame_length(n) - 4; i++) begin
      crc = crc_bytes_step(crc, payload_byte(n, i));
    end
    crc = ~crc;
    if (test_name == "mix" && n % 17 == 9) begin
      crc = crc ^ 32'h0000_0100;
    end
    return crc;
  endfunction

  function automatic logic [7:0] frame_byte(int n, int i);
    logic [31:0] fcs;
    if (i < frame_length(n) - 4) return payload_byte(n, i);
    fcs = frame_fcs(n);
    return fcs[8 * (i - frame_length(n) + 4) +: 8];
  endfunction

  function automatic logic [31:0] frame_ts_ns(int n);
    return 32'd500 + 32'(n);
  endfunction

  // fabric: offers every word at once, with an optional stall of 30 cycles after word 5 of frame 2
  int send_frame;
  int send_word;
  int stall_left;
  real accept_time [int];

  // +pace=1: word k of frame n is offered no earlier than its place in a line-rate stream
  int pace;
  real stream_start;
  real frame_ready [int];

  real word_lag;

  initial begin
    if (!$value$plusargs("lag=%f", word_lag)) word_lag = 0.0;
    if (!$value$plusargs("pace=%d", pace)) pace = 0;
    stream_start = 8000.0;
  end

  function automatic real word_ready(int n, int k);
    if (!frame_ready.exists(n)) begin
      frame_ready[n] = (n == 0) ? stream_start : word_ready(n - 1, 0) + 0.32 * real'(frame_length(n - 1) + 20);
    end
    return frame_ready[n] + 2.56 * real'(k) + ((k > 0) ? word_lag : 0.0);
  endfunction

  initial begin
    send_frame = 0;
    send_word = 0;
    stall_left = 0;
    fab_valid = 1'b0;
    fab_word = '0;
    fab_ts = '0;
    fab_link_delay = '0;
  end

  always @(posedge core_clk) begin
    if (fab_valid && fab_ready) begin
      if (send_word == 0) begin
        accept_time[send_frame] = $realtime;
      end
      if (test_name == "stall" && send_frame == 2 && send_word == 5) begin
        stall_left = 30;
      end
      if (test_name == "sweep" && send_word == 3) begin
        stall_left = send_frame % 40;
      end
      if (fab_word.last) begin
        send_frame++;
        send_word = 0;
      end else begin
        send_word++;
      end
    end else if (stall_left > 0) begin
      stall_left--;
    end
  end

  always @(negedge core_clk) begin
    int length;
    length = frame_length(send_frame);
    if (send_frame < frame_total && stall_left == 0 && (pace == 0 || $realtime >= word_ready(send_frame, send_word))) begin
      fab_valid <= 1'b1;
      for (int k = 0; k < 8; k++) begin
        fab_word.data[8*k +: 8] <= (8 * send_word + k < length) ? frame_byte(send_frame, 8 * send_word + k) : 8'h00;
        fab_word.keep[k] <= 8 * send_word + k < length;
      end
      fab_word.last <= 8 * send_word + 8 >= length;
      fab_word.error <= 1'b0;
      fab_ts <= {48'd0, frame_ts_ns(send_frame)};
      fab_link_delay <= {16'd1, LINK_DELAY_NS16};
    end else begin
      fab_valid <= 1'b0;
    end
  end

  // local time seen by the bench at every core edge
  real edge_time;
  real edge_local;

  always @(posedge core_clk) begin
    #0.001;
    edge_time = $realtime - 0.001;
    edge_local = real'(time_now.ns) + real'(time_now.frac) / 4294967296.0 + 1.0e9 * real'(time_now.sec);
  end

  function automatic real local_at(real instant);
    return edge_local + (instant - edge_time) / core_period * (real'(increment) / 4294967296.0);
  endfunction

  // wire monitor
  real launch_time;
  longint tx_edges;
  logic [7:0] wire_bytes [512];
  int wire_count;
  bit in_frame;
  bit wire_error;
  real start_plane;
  longint start_position;
  int expect_frame;
  int frames_checked;
  int frames_missing;
  int errors;
  real worst_error;
  real latency_min;
  real latency_max;
  longint previous_position;
  int previous_length;
  int deficit;
  bit have_previous;
  int aborts_seen;
  int skip_preamble;

  initial begin
    tx_edges = 0;
    in_frame = 1'b0;
    expect_frame = 0;
    frames_checked = 0;
    frames_missing = 0;
    errors = 0;
    worst_error = 0.0;
    latency_min = 1.0e9;
    latency_max = 0.0;
    have_previous = 1'b0;
    deficit = 0;
    aborts_seen = 0;
  end

  always @(posedge tx_clk) begin
    launch_time = $realtime;
    tx_edges++;
    #0.01;
    for (int k = 0; k < 8; k++) begin
      logic [7:0] value;
      logic control;
      value = pcs_data[8*k +: 8];
      control = pcs_ctrl[k];
      if (!in_frame) begin
        if (control && value == PCS_START && (k == 0 || k == 4)) begin
          in_frame = 1'b1;
          wire_error = 1'b0;
          wire_count = 0;
          start_plane = launch_time + ((k == 4) ? 1.28 : 0.0);
          start_position = tx_edges * 8 + k;
          skip_preamble = 7;
        end
      end else if (skip_preamble > 0) begin
        skip_preamble--;
      end else if (control) begin
        if (value == PCS_ERROR) begin
          wire_error = 1'b1;
        end else if (value == PCS_TERMINATE) begin
          in_frame = 1'b0;
          finish_frame();
        end
      end else if (wire_count < 512) begin
        wire_bytes[wire_count] = value;
        wire_count++;
      end
    end
    if (tx_edges_held >= 3 && in_frame) begin
      $display("ERROR frame still open on transmit edge %0d of a reset at %0t", tx_edges_held, $realtime);
      errors++;
    end
    if (tx_edges_held >= 4 && (pcs_data != {8{PCS_IDLE}} || pcs_ctrl != 8'hFF)) begin
      $display("ERROR word %h control %h instead of idles on transmit edge %0d of a reset at %0t", pcs_data, pcs_ctrl,
               tx_edges_held, $realtime);
      errors++;
    end
  end


  task automatic finish_frame();
    int n;
    int length;
    int kind;
    int h;
    logic [63:0] cf_new;
    logic [63:0] cf_added;
    logic [31:0] crc_out;
    logic [31:0] crc_in;
    logic [31:0] fcs_expected;
    logic [31:0] fcs_seen;
    real predicted;
    real actual;
    real difference;
    real latency;
    int slots;
    int wire_length;
    n = expect_frame;
    if ($test$plusargs("trace")) $display("%0t wire frame len %0d error %0d start %0d", $realtime, wire_count, wire_error, start_position);
    if (wire_error) begin
      aborts_seen++;
      $display("frame %0d ended with /E/ at %0t", n, $realtime);
      expect_frame++;
      have_previous = 1'b0;
      return;
    end
    if (wire_count >= 46 && frame_kind(expect_frame) != 2) begin
      n = (int'(wire_bytes[(frame_kind(expect_frame) == 1 ? 42 : 14) + 30]) << 8) |
          int'(wire_bytes[(frame_kind(expect_frame) == 1 ? 42 : 14) + 31]);
      while ((expect_frame & 16'hFFFF) != n && expect_frame < frame_total) begin
        $display("frame %0d missing on the wire", expect_frame);
        frames_missing++;
        expect_frame++;
        have_previous = 1'b0;
      end
      n = expect_frame;
    end
    length = frame_length(n);
    kind = frame_kind(n);
    h = (kind == 1) ? 42 : 14;
    expect_frame++;
    frames_checked++;
    if (wire_count != length) begin
      $display("ERROR frame %0d length %0d expected %0d", n, wire_count, length);
      errors++;
      return;
    end
    crc_out = 32'hFFFF_FFFF;
    crc_in = 32'hFFFF_FFFF;
    for (int i = 0; i < length - 4; i++) begin
      crc_out = crc_bytes_step(crc_out, wire_bytes[i]);
      crc_in = crc_bytes_step(crc_in, payload_byte(n, i));
    end
    fcs_expected = ~crc_out ^ ~crc_in ^ frame_fcs(n);
    fcs_seen = {wire_bytes[length-1], wire_bytes[length-2], wire_bytes[length-3], wire_bytes[length-4]};
    if (fcs_seen != fcs_expected) begin
      $display("ERROR frame %0d FCS %h expected %h", n, fcs_seen, fcs_expected);
      errors++;
    end
    for (int i = 0; i < length - 4; i++) begin
      logic [7:0] expected;
      bit modified;
      expected = payload_byte(n, i);
      modified = (kind == 0 || kind == 1 || kind == 4) && i >= h + 8 && i < h + 16;
      if (kind == 1 && (i == 40 || i == 41)) expected = 8'h00;
      if (!modified && wire_bytes[i] != expected) begin
        $display("ERROR frame %0d byte %0d is %h expected %h", n, i, wire_bytes[i], expected);
        errors++;
        break;
      end
    end
    // the bench's local time restarts with a core reset, so a frame accepted before one is not timed
    if ((kind == 0 || kind == 1 || kind == 4) && !(accept_time.exists(n) && accept_time[n] < time_reset_at)) begin
      for (int i = 0; i < 8; i++) begin
        cf_new[63 - 8 * i -: 8] = wire_bytes[h + 8 + i];
      end
      cf_added = cf_new - frame_cf(n) - 64'(egress_comp) - ((kind == 4) ? 64'd0 : {32'd0, 16'd1, LINK_DELAY_NS16});
      predicted = real'(cf_added) / 65536.0 + real'(frame_ts_ns(n));
      actual = local_at(start_plane);
      difference = predicted - actual;
      if (difference < 0.0) difference = -difference;
      if (difference > worst_error) worst_error = difference;
      if (difference > 0.2) begin
        $display("ERROR frame %0d egress %f predicted %f off by %f ns", n, actual, predicted, predicted - actual);
        errors++;
      end
    end
    if (accept_time.exists(n)) begin
      latency = start_plane - accept_time[n];
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
    end
    if (have_previous) begin
      wire_length = previous_length + 20;
      slots = wire_length / 4;
      if (wire_length % 4 != 0) begin
        if (wire_length % 4 <= 3 - deficit) begin
          deficit += wire_length % 4;
        end else begin
          slots++;
          deficit -= 4 - wire_length % 4;
        end
      end
      if (start_position - previous_position != 4 * slots && (test_name == "burst" || test_name == "mix")) begin
        $display("ERROR frame %0d starts %0d bytes after the previous one, expected %0d", n,
                 start_position - previous_position, 4 * slots);
        errors++;
      end
    end else begin
      deficit = 0;
    end
    have_previous = 1'b1;
    previous_position = start_position;
    previous_length = length;
  endtask

  always @(posedge core_clk) begin
    if ($test$plusargs("trace") && u_rewriter.first_fire) begin
      $display("%0t accept slot %0d ref %0d last_ref %0d state %0d", $realtime, u_rewriter.candidate_slot, slot_ref.slot, u_rewriter.last_ref_slot, u_rewriter.input_state);
    end
    if ($test$plusargs("trace") && wr_valid && wr_ready) begin
      $display("%0t write %h ref %0d", $realtime, wr_data[77:64], slot_ref.slot);
    end
  end

  always @(posedge tx_clk) begin
    if ($test$plusargs("trace") && rd_valid && rd_ready) begin
      $display("%0t read %h slot_count %0d state %0d", $realtime, rd_data[77:64], slot_count, u_format.state);
    end
  end


  always @(posedge core_clk) begin
    if ($test$plusargs("aborttrace") && u_rewriter.write_abort) begin
      $display("%0t abort: ref %0d late_mark %0d present %0d known %0d fcs_mode %0d bearing %0d fcs_ready %0d rec_abort %0d out_first %0d o %0d c %0d tail %0d input %0d",
               $realtime, slot_ref.slot[15:0], u_rewriter.out_late_mark, u_rewriter.out_present,
               u_rewriter.out_known, u_rewriter.out_fcs_mode, u_rewriter.out_bearing, u_rewriter.record_fcs_ready[u_rewriter.out_bit],
               u_rewriter.record_abort[u_rewriter.out_bit], u_rewriter.out_first, u_rewriter.output_pointer, u_rewriter.process_pointer,
               u_rewriter.tail, u_rewriter.input_state);
      $display("   process: parsed_limit %0d base_ready %0d modify %0d has_cf %0d cf_done %0d cf_state %0d residence_ready %0d diff %0d index %0d cf_word %0d stage %b",
               u_rewriter.parsed_limit, u_rewriter.base_ready, u_rewriter.frame_modify, u_rewriter.has_cf, u_rewriter.cf_done,
               u_rewriter.cf_state, u_rewriter.residence_ready, u_rewriter.difference_wait, u_rewriter.process_index, u_rewriter.cf_word,
               u_rewriter.residence_stage);
    end
  end

  // every slot is published ahead of its start: a grid reference that arrives late moves the acceptance of a
  // frame by a core cycle, which the latency check alone does not always see
  real slot_lead_min;
  real slot_lead_max;
  int slot_steps;
  int slot_total;
  logic [31:0] slot_seen;

  initial begin
    slot_lead_min = 1.0e9;
    slot_lead_max = -1.0e9;
    slot_steps = 0;
    slot_total = 0;
    slot_seen = '0;
  end

  always @(posedge core_clk) begin
    real lead;
    if (core_rst || !slot_ref.valid) begin
      slot_steps = 0;
    end else if (slot_ref.slot != slot_seen || slot_steps == 0) begin
      lead = (real'(slot_ref.slot_time.ns) - real'(time_now.ns)) + 1.0e9 * (real'(slot_ref.slot_time.sec) - real'(time_now.sec)) +
             (real'(slot_ref.slot_time.frac) - real'(time_now.frac)) / 4294967296.0;
      if (slot_steps > 0 && slot_ref.slot != slot_seen + 32'd1) begin
        $display("ERROR slot reference steps from %0d to %0d", slot_seen, slot_ref.slot);
        errors++;
      end
      if (lead < -0.1 || lead > 1.0) begin
        $display("ERROR slot %0d published %0.3f ns before its start", slot_ref.slot, lead);
        errors++;
      end
      if (lead < slot_lead_min) slot_lead_min = lead;
      if (lead > slot_lead_max) slot_lead_max = lead;
      slot_steps++;
      slot_total++;
      slot_seen = slot_ref.slot;
    end
  end

  // the rewriter cannot tell the rest of a frame cut by a core reset from a new frame, so the port stays
  // disabled after a core reset until the fabric has moved past that frame
  initial begin
    port_enable = 1'b1;
    time_reset_at = -1.0;
    @(negedge core_rst);
    forever begin
      @(posedge core_rst);
      time_reset_at = $realtime;
      port_enable = 1'b0;
      @(negedge core_rst);
      wait (send_word == 0);
      port_enable = 1'b1;
    end
  end

  // +test=reset: a transmit, a core and another transmit reset, each alone, while frames flow. a port closes
  // through a two-flop synchronizer and a register, so a handshake may still happen on the first three core
  // edges that see a raw reset, and the wire may carry the end of a cut frame up to the third transmit edge
  initial begin
    resets_done = 0;
    if (test_name == "reset") begin
      #15000.3;
      tx_rst_n = 1'b0;
      #10.2;
      tx_rst_n = 1'b1;
      resets_done++;
      #20000.9;
      core_rst_n = 1'b0;
      #10.1;
      core_rst_n = 1'b1;
      resets_done++;
      #20001.7;
      tx_rst_n = 1'b0;
      #13.4;
      tx_rst_n = 1'b1;
      resets_done++;
    end
  end

  always @(posedge core_clk) begin
    core_edges_held <= (!core_rst_n || !tx_rst_n) ? core_edges_held + 1 : 0;
  end

  always @(posedge tx_clk) begin
    tx_edges_held <= (!core_rst_n || !tx_rst_n) ? tx_edges_held + 1 : 0;
  end

  always @(posedge core_clk) begin
    if (fab_valid && fab_ready && core_edges_held >= 3 && (!core_rst_n || !tx_rst_n)) begin
      $display("ERROR fabric word accepted on core edge %0d of a reset at %0t", core_edges_held + 1, $realtime);
      errors++;
    end
  end

  // counters
  int count_frames;
  int count_aborts;
  int count_bad;

  initial begin
    count_frames = 0;
    count_aborts = 0;
    count_bad = 0;
  end

  always @(posedge core_clk) begin
    if (events.tx_frame) count_frames++;
    if (events.tx_abort) count_aborts++;
    if (events.tx_bad_fcs) count_bad++;
  end

  initial begin
    int bad_expected;
    wait (send_frame == frame_total);
    #2000;
    bad_expected = 0;
    if (test_name == "mix") begin
      for (int n = 0; n < frame_total; n++) begin
        if (n % 17 == 9) bad_expected++;
      end
    end
    $display("increment %h time_valid %0d", increment, time_valid);
    $display("checked %0d frames, worst egress error %0.4f ns, latency %0.3f to %0.3f ns",
             frames_checked, worst_error, latency_min, latency_max);
    $display("counters: frames %0d aborts %0d bad fcs %0d, /E/ seen %0d", count_frames, count_aborts, count_bad,
             aborts_seen);
    $display("slot reference: %0d steps, slot start %0.6f to %0.6f ns after the local time", slot_total, slot_lead_min,
             slot_lead_max);
    if (count_bad != bad_expected) begin
      $display("ERROR bad FCS count %0d expected %0d", count_bad, bad_expected);
      errors++;
    end
    if (test_name == "sweep") begin
      $display("sweep: %0d aborted of %0d", aborts_seen, frame_total);
      if (aborts_seen != count_aborts || frames_checked != count_frames || frames_checked + aborts_seen != frame_total ||
          aborts_seen == 0 || frames_checked == 0) begin
        $display("ERROR sweep: every /E/ must be a counted abort and every other frame intact");
        errors++;
      end
    end else if (test_name == "stall") begin
      if (aborts_seen != 1 || count_aborts != 1 || frames_checked != frame_total - 1) begin
        $display("ERROR stall case: expected one abort and %0d good frames", frame_total - 1);
        errors++;
      end
    end else if (test_name == "reset") begin
      $display("reset: %0d intact, %0d ended with /E/, %0d missing", frames_checked, aborts_seen, frames_missing);
      if (resets_done != 3 || frames_checked + aborts_seen + frames_missing != frame_total ||
          frames_checked < frame_total - 12) begin
        $display("ERROR reset case: every frame must leave intact, end with /E/ or be missing, and few may be lost");
        errors++;
      end
    end else if (frames_checked != frame_total || count_frames != frame_total || count_aborts != 0) begin
      $display("ERROR expected %0d frames and no abort", frame_total);
      errors++;
    end
    if (latency_max - latency_min > 1.0) begin
      $display("ERROR acceptance to /S/ latency varies by %0.3f ns", latency_max - latency_min);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS %s ppm %0.1f trim %0d", test_name, ppm, trim);
    end else begin
      $display("FAIL %s ppm %0.1f with %0d errors", test_name, ppm, errors);
    end
    $finish;
  end

endmodule
