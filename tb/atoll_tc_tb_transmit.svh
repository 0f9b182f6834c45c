  // frames that must leave whole, and frames that must be aborted, on port I
  frame_list follow_good;
  frame_list follow_aborted;
  frame_list follow_maybe;

  function automatic bit sent_whole(int p, frame f);
    for (int k = 0; k < tx_wire[p].size(); k++) begin
      if (tx_wire[p].at(k).serial == f.serial) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic wait_port_idle(int p, real limit_ns, string what);
    real deadline;
    deadline = $realtime + limit_ns;
    while (!(source_idle[p] && tx_plan[p].size() == 0) && $realtime < deadline) begin
      wait_core_cycles(1);
    end
    if (!(source_idle[p] && tx_plan[p].size() == 0)) begin
      fail("abort_follow_stuck", $sformatf("%s: port %s did not take its frames within %0.0f ns", what, port_names[p], limit_ns));
    end
  endtask

  // a plain frame, the frame to be aborted and a good frame, back to back in a burst of their own
  task automatic follow_case(frame aborted, int behind_length, string what, frame event_behind = null);
    frame first;
    frame behind;
    first = tx_plain(PORT_I, 64);
    behind = (event_behind != null) ? event_behind : tx_plain(PORT_I, behind_length);
    tx_plan[PORT_I].push(first);
    tx_plan[PORT_I].push(aborted);
    tx_plan[PORT_I].push(behind);
    follow_good.push(first);
    follow_good.push(behind);
    if (aborted.expect_abort) begin
      follow_aborted.push(aborted);
    end else begin
      follow_maybe.push(aborted);
    end
    wait_port_idle(PORT_I, 20000.0, what);

    // the next case must start a new burst
    wait_ns(150.0);
  endtask

  task automatic check_follow(string what, logic [31:0] frames_before, logic [31:0] aborts_before, int engine_frames);
    logic [31:0] frames_after;
    logic [31:0] aborts_after;
    int good;
    int aborted;
    int lost;
    drain(5000.0, what);
    good = follow_good.size() + engine_frames;
    aborted = follow_aborted.size();
    lost = 0;
    for (int k = 0; k < follow_good.size(); k++) begin
      if (!sent_whole(PORT_I, follow_good.at(k))) begin
        lost++;
        fail("abort_follow_lost", $sformatf("%s: frame %0d (%s) accepted at %0.3f ns never left whole", what, follow_good.at(k).serial,
                                            follow_good.at(k).kind, follow_good.at(k).accept_time));
      end
    end
    for (int k = 0; k < follow_maybe.size(); k++) begin
      if (sent_whole(PORT_I, follow_maybe.at(k))) begin
        good++;
      end else begin
        aborted++;
      end
    end
    read_register(port_register(PORT_I, PORT_TX_FRAMES), frames_after);
    read_register(port_register(PORT_I, PORT_TX_ABORTS), aborts_after);
    note($sformatf("%s: %0d of %0d good frames left whole, %0d aborted, TX_FRAMES grew by %0d, TX_ABORTS by %0d", what,
                   follow_good.size() - lost, follow_good.size(), aborted, frames_after - frames_before, aborts_after - aborts_before));
    if (aborts_after - aborts_before != aborted) begin
      fail("abort_follow_count", $sformatf("%s: TX_ABORTS grew by %0d for %0d aborted frames", what, aborts_after - aborts_before, aborted));
    end
    if (frames_after - frames_before != good) begin
      fail("abort_follow_count", $sformatf("%s: TX_FRAMES grew by %0d for %0d good and %0d aborted frames", what,
                                           frames_after - frames_before, good, aborted));
    end
    follow_good.clear();
    follow_aborted.clear();
    follow_maybe.clear();
    clear_statistics();
  endtask

  // every Pdelay_Req that the engine counts must leave, also when it takes the slot behind an aborted frame
  task automatic engine_follow(int trials);
    frame aborted;
    frame behind;
    logic [31:0] frames_before;
    logic [31:0] aborts_before;
    logic [31:0] requests_before;
    logic [31:0] requests_after;
    int seen_before;
    int length;
    real arrival;
    real tick;
    real target;
    real deadline;
    read_register(port_register(PORT_I, PORT_TX_FRAMES), frames_before);
    read_register(port_register(PORT_I, PORT_TX_ABORTS), aborts_before);
    read_register(port_register(PORT_I, PORT_PDELAY_REQ_TX), requests_before);
    seen_before = engine_requests[PORT_I].size();
    pdelay_enabled = 3'b100;
    pdelay_interval_units = pdelay_ticks(PDELAY_TEST_INTERVAL_NS);
    write_register(REG_PDELAY_INTERVAL, pdelay_interval_units);
    write_control(0);

    // the first request on an idle port gives the phase of the interval
    deadline = $realtime + 5000.0;
    while (engine_requests[PORT_I].size() == seen_before && $realtime < deadline) begin
      wait_core_cycles(1);
    end
    if (engine_requests[PORT_I].size() == seen_before) begin
      fail("abort_follow_stuck", "the engine sent no Pdelay_Req on port i");
      return;
    end
    arrival = engine_requests[PORT_I].at(seen_before).ref_time - 16.0 * LANE4_OFFSET_NS;
    tick = 1024.0 * core_period * real'(pdelay_interval_units);

    // each later request falls due while an errored frame is accepted, and takes the slot behind it. The frames'
    // last words hold one to three bytes, and the offer moves by three core cycles from one request to the next
    for (int trial = 1; trial <= trials; trial++) begin
      length = 65 + 8 * ((trial / 3) % 5) + trial % 3;
      target = arrival + real'(trial) * tick - 9.0 - real'((3 * trial) % 8) * core_period;
      if (target > $realtime) begin
        wait_ns(target - $realtime);
      end
      aborted = tx_plain(PORT_I, length);
      aborted.fabric_error = 1;
      aborted.expect_abort = 1;
      behind = tx_plain(PORT_I, 80);
      tx_plan[PORT_I].push(aborted);
      tx_plan[PORT_I].push(behind);
      follow_aborted.push(aborted);
      follow_good.push(behind);
      wait_port_idle(PORT_I, 2000.0, $sformatf("request %0d", trial));
    end
    pdelay_enabled = 3'b000;
    write_control(0);
    wait_ns(2000.0);
    read_register(port_register(PORT_I, PORT_PDELAY_REQ_TX), requests_after);
    note($sformatf("engine requests: PDELAY_REQ_TX grew by %0d, %0d Pdelay_Req left on port i", requests_after - requests_before,
                   engine_requests[PORT_I].size() - seen_before));
    if (requests_after - requests_before != engine_requests[PORT_I].size() - seen_before) begin
      fail("abort_follow_lost", $sformatf("PDELAY_REQ_TX grew by %0d while %0d Pdelay_Req left on port i", requests_after - requests_before,
                                          engine_requests[PORT_I].size() - seen_before));
    end
    check_follow("engine requests behind errored frames", frames_before, aborts_before, engine_requests[PORT_I].size() - seen_before);
  endtask

  task automatic test_abort_follow();
    frame f;
    ptp_message message;
    encapsulation shape;
    real capture_instant;
    logic [31:0] frames_before;
    logic [31:0] aborts_before;
    follow_good = new();
    follow_aborted = new();
    follow_maybe = new();

    // time not valid
    model_reset();
    reset_all();
    wait_core_ready();
    if (log.failures > 0) begin
      finish_run();
    end
    program_block(1, 0);

    // event frames in UDP with the PTP header 58 to 78 bytes in. At these lengths the abort falls near the cycle
    // that accepts the frame behind
    read_register(port_register(PORT_I, PORT_TX_FRAMES), frames_before);
    read_register(port_register(PORT_I, PORT_TX_ABORTS), aborts_before);
    for (int k = 0; k < 20; k++) begin
      case (k / 2)
        0: shape = new(0, 0, 1, 4);
        1: shape = new(1, 0, 1, 4);
        2: shape = new(0, 1, 1, 4);
        3: shape = new(2, 0, 1, 4);
        4: shape = new(1, 1, 1, 4);
        5: shape = new(0, 0, 1, 7);
        6: shape = new(2, 1, 1, 4);
        7: shape = new(1, 0, 1, 7);
        8: shape = new(0, 1, 1, 7);
        default: shape = new(2, 0, 1, 7);
      endcase
      message = new(k % 2 ? MSG_SYNC : MSG_DELAY_REQ);
      message.source_port = master_identity(PORT_I, 60);
      message.sequence_id = 16'(k);
      f = tx_ptp(PORT_I, message, shape, 100.0, 32'd0);
      f.expect_abort = 1;
      follow_case(f, 70, $sformatf("%s while time is not valid", f.kind));
    end
    check_follow("event frames while time is not valid", frames_before, aborts_before, 0);

    // errored last word, 64 to 100 bytes
    write_control(1);
    pulse_time_load(1, capture_instant);
    wait_ns(500.0);
    read_register(port_register(PORT_I, PORT_TX_FRAMES), frames_before);
    read_register(port_register(PORT_I, PORT_TX_ABORTS), aborts_before);
    for (int length = 64; length <= 100; length++) begin
      f = tx_plain(PORT_I, length);
      f.fabric_error = 1;
      f.expect_abort = 1;
      follow_case(f, 100, $sformatf("errored frame of %0d bytes", length));
    end
    check_follow("errored last words", frames_before, aborts_before, 0);

    // the same with a timed event frame behind, whose egress time must follow a move to a new burst
    read_register(port_register(PORT_I, PORT_TX_FRAMES), frames_before);
    read_register(port_register(PORT_I, PORT_TX_ABORTS), aborts_before);
    for (int length = 64; length <= 100; length++) begin
      f = tx_plain(PORT_I, length);
      f.fabric_error = 1;
      f.expect_abort = 1;
      message = new(length % 2 ? MSG_SYNC : MSG_DELAY_REQ);
      message.source_port = master_identity(PORT_I, 61);
      message.sequence_id = 16'(length);
      shape = new(0, 0, length % 3 == 0, 0);
      follow_case(f, 0, $sformatf("event frame behind an errored frame of %0d bytes", length),
                  tx_ptp(PORT_I, message, shape, 100.0, 32'd0));
    end
    check_follow("event frames behind errored last words", frames_before, aborts_before, 0);

    // word gap before the last word, across the deadline
    read_register(port_register(PORT_I, PORT_TX_FRAMES), frames_before);
    read_register(port_register(PORT_I, PORT_TX_ABORTS), aborts_before);
    for (int stall = 12; stall <= 30; stall++) begin
      f = tx_plain(PORT_I, 54 + stall);
      f.stall_after_word = f.words() - 2;
      f.stall_cycles = stall;
      f.may_abort = 1;
      f.may_drop = 1;
      follow_case(f, 100, $sformatf("word gap of %0d cycles", stall));
    end
    check_follow("word gaps", frames_before, aborts_before, 0);

    engine_follow(20);
  endtask

  // a good frame accepted for the slot that continues the burst of a frame that is then aborted keeps that slot. It
  // starts within 9 core plus 5 transmit cycles of its acceptance, and the latencies of all frames of the run, the
  // frames behind aborts among them, lie within one core plus one transmit cycle (requirements, Latency; interface,
  // fab_tx). The frame behind is accepted in the core cycle in which the abort is written, or before it.
  task automatic test_abort_latency();
    frame f;
    real capture_instant;
    real spread;
    logic [31:0] frames_before;
    logic [31:0] aborts_before;
    follow_good = new();
    follow_aborted = new();
    follow_maybe = new();
    model_reset();
    reset_all();
    wait_core_ready();
    if (log.failures > 0) begin
      finish_run();
    end
    program_block(1, 0);
    write_control(1);
    pulse_time_load(1, capture_instant);
    wait_ns(500.0);
    clear_statistics();
    read_register(port_register(PORT_I, PORT_TX_FRAMES), frames_before);
    read_register(port_register(PORT_I, PORT_TX_ABORTS), aborts_before);

    // 64 bytes, then an errored frame of 64 to 100 bytes, then 100 bytes, back to back with valid held high
    for (int length = 64; length <= 100; length++) begin
      f = tx_plain(PORT_I, length);
      f.fabric_error = 1;
      f.expect_abort = 1;
      follow_case(f, 100, $sformatf("latency behind an errored frame of %0d bytes", length));
    end
    drain(5000.0, "latency behind errored frames");
    spread = transmit_latency[PORT_I].high - transmit_latency[PORT_I].low;
    note($sformatf("latency behind errored frames: %0d frames on port i, acceptance to start of frame %0.3f to %0.3f ns",
                   transmit_latency[PORT_I].count, transmit_latency[PORT_I].low, transmit_latency[PORT_I].high));
    if (transmit_latency[PORT_I].count != 2 * 37) begin
      fail("abort_latency", $sformatf("%0d frames of port i were timed, expected %0d", transmit_latency[PORT_I].count, 2 * 37));
    end else if (spread > core_period + tx_period() + 0.001) begin
      fail("tx_latency_spread", $sformatf("port i acceptance to start of frame varies by %0.3f ns behind errored frames", spread));
    end
    check_follow("latency behind errored frames", frames_before, aborts_before, 0);
  endtask

  initial begin : run_abort_latency
    wait (started);
    if (test_name == "abort_latency") begin
      start_watchdog(45_000);
      test_abort_latency();
      finish_run();
    end
  end

  initial begin : run_abort_follow
    wait (started);
    if (test_name == "abort_follow") begin
      start_watchdog(112_500);
      test_abort_follow();
      finish_run();
    end
  end

  // words of the open fabric frame and frames completed, per port, as the handshakes show them
  int open_words [PORTS];
  int taken_count [PORTS];

  always @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (fab_tx_valid[p] === 1'b1 && fab_tx_ready[p] === 1'b1) begin
        if (fab_tx_last[p] === 1'b1) begin
          open_words[p] <= 0;
          taken_count[p] <= taken_count[p] + 1;
        end else begin
          open_words[p] <= open_words[p] + 1;
        end
      end
    end
  end

  frame_list reset_offered [PORTS];
  bit reset_feed;

  // keeps every port offering frames of 64 to 400 bytes
  task automatic feed_ports();
    frame f;
    while (reset_feed) begin
      for (int p = 0; p < PORTS; p++) begin
        while (tx_plan[p].size() < 3) begin
          f = tx_plain(p, $urandom_range(64, 400));
          tx_plan[p].push(f);
          reset_offered[p].push(f);
        end
      end
      wait_core_cycles(8);
    end
  endtask

  // the grid measures in windows of 1,024 transmit cycles (2.62 us) and needs about 8 us after a transmit reset.
  // The bound allows half as much again, which covers one window of phase
  localparam real TX_RECOVERY_NS = 12000.0;
  localparam real TX_RECOVERY_LIMIT_NS = 40000.0;
  localparam real TX_RESET_SPACING_NS = 16000.0;

  task automatic test_tx_reset_frame();
    real released;
    real asserted;
    real recovered [PORTS];
    real deadline;
    frame open;
    int index;
    int first_taken;
    bit waiting;
    tx_ppm = 0.0;
    bring_up(1);
    released = $realtime;
    for (int p = 0; p < PORTS; p++) begin
      reset_offered[p] = new();
    end
    first_taken = taken_count[PORT_B];
    reset_feed = 1;
    fork
      feed_ports();
    join_none

    for (int round = 0; round < 3; round++) begin
      if ($realtime < released + TX_RESET_SPACING_NS) begin
        wait_ns(released + TX_RESET_SPACING_NS - $realtime);
      end

      // port b in the first words of a frame with at least 24 words to come
      do begin
        @(negedge core_clk);
        index = taken_count[PORT_B] - first_taken;
        open = index < reset_offered[PORT_B].size() ? reset_offered[PORT_B].at(index) : null;
      end while (open == null || open_words[PORT_B] != round + 1 || open.words() - open_words[PORT_B] < 24);
      wait_ns(0.3 * real'(round));
      asserted = $realtime;
      lenient_window(0, 1, 3'b111, asserted - 300.0, asserted + 300.0);
      tx_rst_n = 1'b0;
      wait_ns(12.0);
      tx_rst_n = 1'b1;
      released = $realtime;
      note($sformatf("transmit reset %0d from %0.3f to %0.3f ns, port b at word %0d of %0d", round, asserted, released,
                     open_words[PORT_B], open.words()));

      // first frame that each port accepts after the release
      for (int p = 0; p < PORTS; p++) begin
        recovered[p] = -1.0;
      end
      deadline = released + TX_RECOVERY_LIMIT_NS;
      do begin
        wait_ns(100.0);
        waiting = 0;
        for (int p = 0; p < PORTS; p++) begin
          for (int k = reset_offered[p].size() - 1; k >= 0 && recovered[p] < 0.0; k--) begin
            if (reset_offered[p].at(k).accept_time > released && (k == 0 || reset_offered[p].at(k - 1).accept_time <= released)) begin
              recovered[p] = reset_offered[p].at(k).accept_time - released;
            end
          end
          if (recovered[p] < 0.0) begin
            waiting = 1;
          end
        end
      end while (waiting && $realtime < deadline);
      for (int p = 0; p < PORTS; p++) begin
        note($sformatf("transmit reset %0d: port %s accepts a new frame %0.3f ns after the release", round, port_names[p], recovered[p]));
        if (recovered[p] < 0.0) begin
          fail("tx_reset_recovery", $sformatf("reset %0d: port %s accepted no new frame within %0.0f ns of the release", round,
                                              port_names[p], TX_RECOVERY_LIMIT_NS));
        end else if (recovered[p] > TX_RECOVERY_NS) begin
          fail("tx_reset_recovery", $sformatf("reset %0d: port %s accepted its first new frame %0.3f ns after the release, bound %0.0f ns",
                                              round, port_names[p], recovered[p], TX_RECOVERY_NS));
        end
      end
    end

    reset_feed = 0;
    wait_ns(100.0);
    drain(20000.0, "transmit resets");
  endtask

  initial begin : run_tx_reset_frame
    wait (started);
    if (test_name == "tx_reset_frame") begin
      start_watchdog(225_000);
      test_tx_reset_frame();
      finish_run();
    end
  end

  // FCS of every frame that leaves whole while the short header test runs
  bit fcs_watch;
  int fcs_frames [PORTS];
  string fcs_kind [int];

  for (genvar p = 0; p < PORTS; p++) begin : g_fcs_watch
    initial begin
      byte unsigned bytes[$];
      int preamble;
      int serial;
      int tag_port;
      bit in_frame;
      bit is_control;
      byte unsigned value;
      in_frame = 0;
      preamble = 0;
      forever begin
        @(negedge tx_clk);
        if (!fcs_watch || tx_rst_n !== 1'b1 || core_rst_n !== 1'b1) begin
          in_frame = 0;
          continue;
        end
        for (int k = 0; k < 8; k++) begin
          value = pcs_tx_data[p][8*k +: 8];
          is_control = pcs_tx_ctrl[p][k] === 1'b1;
          if (is_control && value == PCS_START) begin
            in_frame = 1;
            preamble = 7;
            bytes.delete();
          end else if (in_frame && preamble > 0) begin
            preamble--;
          end else if (in_frame && !is_control) begin
            bytes.push_back(value);
          end else if (in_frame) begin
            in_frame = 0;
            if (value == PCS_TERMINATE) begin
              fcs_frames[p]++;
              serial = mac_serial(bytes, TAG_TRANSMIT, tag_port);
              if (!fcs_good(bytes)) begin
                fail("short_header_fcs", $sformatf("port %s frame %0d (%s, %0d bytes) left with a bad FCS", port_names[p], serial,
                                                   fcs_kind.exists(serial) ? fcs_kind[serial] : "unknown", bytes.size()));
              end
            end
          end
        end
      end
    end
  end

  task automatic test_short_header();
    frame f;
    ptp_message message;
    encapsulation shape;
    int port;
    int length;
    int offered [PORTS];
    bring_up(1);
    for (int p = 0; p < PORTS; p++) begin
      offered[p] = 0;
      fcs_frames[p] = 0;
    end
    fcs_watch = 1;

    // UDP shapes whose PTP header starts 60 bytes or more in, so that every cut gives 64 bytes or more, and layer 2
    // shapes, which stay shorter than 64 bytes when cut inside the header
    for (int k = 0; k < 11; k++) begin
      case (k)
        0: shape = new(2, 0, 1, 3);
        1: shape = new(0, 0, 1, 5);
        2: shape = new(0, 1, 1, 4);
        3: shape = new(1, 1, 1, 2);
        4: shape = new(2, 1, 1, 1);
        5: shape = new(1, 0, 1, 10);
        6: shape = new(2, 1, 1, 10);
        7: shape = new(0, 0, 0, 0);
        8: shape = new(2, 0, 0, 0);
        9: shape = new(0, 1, 0, 0);
        default: shape = new(2, 1, 0, 0);
      endcase
      port = k % PORTS;
      for (int cut = 1; cut <= 15; cut++) begin
        for (int kind = 0; kind < 2; kind++) begin
          message = new(kind ? MSG_SYNC : MSG_DELAY_REQ);
          message.source_port = master_identity(port, 70);
          message.sequence_id = 16'(100 * k + cut);
          message.correction = 64'h0000_0012_3456_7800 + 64'(cut);
          f = tx_ptp(port, message, shape, 300.0, 32'h0003_0000);
          length = f.ptp_offset + cut + 4;
          f = truncate(f, length);
          f.kind = $sformatf("type%0d/%s cut after %0d header bytes", message.msg_type, shape.name(), cut);
          fcs_kind[f.serial] = f.kind;
          tx_plan[port].push(f);
          offered[port]++;
        end
      end
    end
    drain(20000.0, "short headers");
    wait_ns(200.0);
    fcs_watch = 0;
    for (int p = 0; p < PORTS; p++) begin
      note($sformatf("port %s: %0d frames offered, %0d left whole", port_names[p], offered[p], fcs_frames[p]));
      if (fcs_frames[p] != offered[p]) begin
        fail("short_header_fcs", $sformatf("port %s: %0d frames left whole of %0d offered", port_names[p], fcs_frames[p], offered[p]));
      end
    end
  endtask

  initial begin : run_short_header
    wait (started);
    if (test_name == "short_header") begin
      start_watchdog(45_000);
      test_short_header();
      finish_run();
    end
  end
