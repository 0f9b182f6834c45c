  // peer delay after engine frames are dropped or cut
  localparam real REQUEST_SLACK = 200.0;

  real_list request_starts [PORTS];
  bit partner_running;

  function automatic real request_interval();
    return 1024.0 * core_period * real'(pdelay_interval_units);
  endfunction

  task automatic wait_until(real instant);
    if (instant > $realtime) begin
      wait_ns(instant - $realtime);
    end
  endtask

  // the link partner answers every engine request and logs its start
  task automatic partner_loop(int p);
    frame request;
    frame f;
    ptp_message message;
    while (partner_running) begin
      wait_core_cycles(16);
      while (engine_requests[p].size() > 0) begin
        request = engine_requests[p].pop();
        request_starts[p].push(request.ref_time);
        message = new(MSG_PDELAY_RESP);
        message.domain = domain_number;
        message.source_port = {64'h00AA_BBFF_FECC_DD00 | 64'(p), 16'd1};
        message.sequence_id = request.sequence_id;
        message.requesting_port = request.source_port;
        message.correction = 64'($urandom_range(0, 12)) << 16 | 64'($urandom_range(0, 65535));
        f = rx_ptp(p, message, layer2());
        f.peer_response = 1;
        f.peer_request_time = clock_model.at(request.ref_time);
        f.gap_before = $urandom_range(0, 64);
        rx_plan[p].push(f);
      end
    end
  endtask

  function automatic frame partner_request(int p, int number);
    ptp_message message;
    frame f;
    message = new(MSG_PDELAY_REQ);
    message.domain = domain_number;
    message.source_port = {64'h00AA_BBFF_FECC_DD00 | 64'(p), 16'd1};
    message.sequence_id = 16'(number);
    message.correction = 64'(number) << 16;
    f = rx_ptp(p, message, layer2());
    return f;
  endfunction

  function automatic int find_answer(int p, int number);
    for (int k = 0; k < engine_answers[p].size(); k++) begin
      if (get_field(engine_answers[p].at(k).bytes, 44, 2) == 128'(number)) begin
        return k;
      end
    end
    return -1;
  endfunction

  // a dropped request may or may not have used up its sequenceId, so the next one is not judged against it
  function automatic void forget_sequences(logic [2:0] ports);
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) begin
        engine_sequence[p] = -1;
      end
    end
  endfunction

  // the first request by first_by, then one per interval
  task automatic expect_requests(logic [2:0] ports, real from, real first_by, string what);
    real interval;
    real first;
    real start;
    int later;
    interval = request_interval();
    wait_until(first_by + 3.0 * interval + REQUEST_SLACK + 100.0);
    for (int p = 0; p < PORTS; p++) begin
      if (!ports[p]) begin
        continue;
      end
      first = -1.0;
      later = 0;
      for (int k = 0; k < request_starts[p].size(); k++) begin
        start = request_starts[p].at(k);
        if (start > from && first < 0.0) begin
          first = start;
        end else if (first >= 0.0 && start > first && start <= first + 3.0 * interval + REQUEST_SLACK) begin
          later++;
        end
      end
      if (first < 0.0 || first > first_by) begin
        fail("pdelay_resume", $sformatf("%s: port %s sent no Pdelay_Req between %0.1f and %0.1f ns (first after is at %0.1f ns)", what,
                                        port_names[p], from, first_by, first));
      end else if (later < 3) begin
        fail("pdelay_resume", $sformatf("%s: port %s sent %0d Pdelay_Req in the 3 intervals of %0.1f ns after the one at %0.1f ns", what,
                                        port_names[p], later, interval, first));
      end
    end
  endtask

  // one request from the link partner on each port, answered one-step
  task automatic expect_answers(logic [2:0] ports, int base, string what);
    frame request [PORTS];
    real deadline;
    bit waiting;
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) begin
        request[p] = partner_request(p, base + p);
        rx_plan[p].push(request[p]);
      end
    end
    deadline = $realtime + 3000.0;
    do begin
      wait_core_cycles(16);
      waiting = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p] && (find_answer(p, base + p) < 0 || !request[p].delivered)) begin
          waiting = 1;
        end
      end
    end while (waiting && $realtime < deadline);
    for (int p = 0; p < PORTS; p++) begin
      if (!ports[p]) begin
        continue;
      end
      if (find_answer(p, base + p) < 0) begin
        fail("pdelay_resume_answer", $sformatf("%s: port %s never answered Pdelay_Req %0d (delivered to the fabric %0d)", what,
                                               port_names[p], base + p, request[p].delivered));
      end else begin
        peer_requests[p].push(request[p]);
        check_peer_answers(p, 1);
      end
    end
  endtask

  task automatic test_pdelay_disable();
    frame f;
    frame held;
    frame burst [$];
    real interval;
    real from;
    real first_by;
    real asserted;
    real released;
    real deadline;
    real due;
    int seen;
    int index;
    rx_ppm[0] = 30.0;
    rx_ppm[1] = -30.0;
    rx_ppm[2] = 50.0;
    tx_ppm = -20.0;
    pdelay_enabled = 3'b111;
    pdelay_interval_units = pdelay_ticks(PDELAY_TEST_INTERVAL_NS);
    for (int p = 0; p < PORTS; p++) begin
      link_delay_exact[p] = 0;
      request_starts[p] = new();
    end
    bring_up(1);
    interval = request_interval();
    partner_running = 1;
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      fork
        partner_loop(port);
      join_none
    end

    // requests once the grid has measured
    deadline = $realtime + 15000.0;
    while (request_starts[PORT_I].size() == 0 && $realtime < deadline) begin
      wait_core_cycles(16);
    end
    from = $realtime;
    expect_requests(3'b111, from, from + interval + REQUEST_SLACK, "before any port is disabled");

    // port i disabled over two request ticks and more
    asserted = $realtime;
    port_enabled = 3'b011;
    write_control(0);
    wait_ns(3.0 * interval);
    from = $realtime;
    forget_sequences(3'b100);
    port_enabled = 3'b111;
    write_control(0);
    first_by = $realtime + interval + REQUEST_SLACK;
    lenient_window(1, 1, 3'b100, asserted - 300.0, $realtime + 300.0);
    expect_requests(3'b111, from, first_by, "port i enabled again");
    expect_answers(3'b111, 100, "port i enabled again");

    // an answer waits behind a long fabric frame while port i is disabled
    for (int k = 0; k < 4; k++) begin
      f = tx_plain(PORT_I, 1518);
      f.may_drop = 1;
      burst.push_back(f);
      tx_plan[PORT_I].push(f);
    end
    deadline = $realtime + 5000.0;
    while (burst[0].accept_time == 0.0 && $realtime < deadline) begin
      wait_core_cycles(1);
    end
    if (burst[0].accept_time == 0.0) begin
      fail("pdelay_resume", "port i never took the fabric frame that an answer was to wait behind");
    end
    wait_until(burst[0].accept_time + 60.0);
    held = partner_request(PORT_I, 200);
    rx_plan[PORT_I].push(held);
    deadline = $realtime + 1000.0;
    while (held.sample_time == 0.0 && $realtime < deadline) begin
      wait_core_cycles(1);
    end
    wait_ns(60.0);
    asserted = $realtime;
    port_enabled = 3'b011;
    write_control(0);
    wait_ns(2.5 * interval);
    from = $realtime;
    forget_sequences(3'b100);
    port_enabled = 3'b111;
    write_control(0);
    first_by = $realtime + interval + REQUEST_SLACK;
    lenient_window(1, 1, 3'b100, asserted - 300.0, $realtime + 300.0);
    expect_requests(3'b111, from, first_by, "port i enabled again after a held answer");
    // the held answer may be dropped or sent, so it is not judged
    index = find_answer(PORT_I, 200);
    note($sformatf("the answer held while port i was disabled was %s", (index >= 0) ? "sent" : "dropped"));
    if (index >= 0) begin
      engine_answers[PORT_I].remove(index);
    end
    expect_answers(3'b111, 300, "port i enabled again after a held answer");

    // transmit resets while the requests are being accepted and once they are on the wire
    for (int round = 0; round < 2; round++) begin
      seen = request_starts[PORT_I].size();
      deadline = $realtime + 3.0 * interval;
      while (request_starts[PORT_I].size() == seen && $realtime < deadline) begin
        wait_core_cycles(1);
      end
      if (request_starts[PORT_I].size() == seen) begin
        fail("pdelay_resume", "port i sent no Pdelay_Req to time the transmit reset by");
      end
      due = request_starts[PORT_I].at(request_starts[PORT_I].size() - 1) + interval;
      wait_until(due + ((round == 0) ? -16.0 : 8.0));
      pulse_reset(2, asserted, released);
      note($sformatf("transmit reset from %0.3f to %0.3f ns, requests due at %0.3f ns", asserted, released, due));
      forget_sequences(3'b111);

      // the grid measures again before any frame leaves
      f = tx_plain(PORT_A, 64);
      tx_plan[PORT_A].push(f);
      deadline = $realtime + 20000.0;
      while (f.accept_time == 0.0 && $realtime < deadline) begin
        wait_core_cycles(4);
      end
      if (f.accept_time == 0.0) begin
        fail("pdelay_resume", "port a took no fabric frame within 20 us of the transmit reset");
      end
      expect_requests(3'b111, released, f.accept_time + interval + REQUEST_SLACK, $sformatf("after transmit reset %0d", round + 1));
      expect_answers(3'b111, 400 + 10 * round, $sformatf("after transmit reset %0d", round + 1));
    end

    partner_running = 0;
    pdelay_enabled = 3'b000;
    write_control(0);
    wait_ns(2000.0);
    drain(5000.0, "peer delay after disabled ports");
  endtask

  // /E/ early in a frame, with /S/ in lane 0 or lane 4
  task automatic test_rx_early_end();
    frame early [PORTS];
    frame clean [PORTS];
    logic [31:0] frames_before [PORTS];
    logic [31:0] frames_after;
    int positions [6];
    int lane;
    positions = '{0, 1, 3, 4, 7, 8};
    rx_ppm[0] = 40.0;
    rx_ppm[1] = -70.0;
    rx_ppm[2] = 0.0;
    tx_ppm = 0.0;
    bring_up(1);
    wait_ns(1000.0);
    for (int start = 0; start < 2; start++) begin
      lane = 4 * start;
      for (int k = 0; k < 6; k++) begin
        for (int p = 0; p < PORTS; p++) begin
          read_register(port_register(p, PORT_RX_FRAMES), frames_before[p]);
          early[p] = rx_plain(p, 72);
          early[p].lane = lane;
          early[p].error_at = positions[k];
          early[p].expect_error = 1;
          early[p].may_drop = 1;
          early[p].kind = $sformatf("plain72/E%0d/lane%0d", positions[k], lane);
          clean[p] = rx_plain(p, 80);
          rx_plan[p].push(early[p]);
          rx_plan[p].push(clean[p]);
        end
        drain(3000.0, $sformatf("/E/ at byte %0d, /S/ in lane %0d", positions[k], lane));
        wait_core_cycles(8);
        for (int p = 0; p < PORTS; p++) begin
          if (!early[p].error_seen) begin
            fail("rx_early_error", $sformatf("port %s: frame with /E/ at byte %0d and /S/ in lane %0d was not delivered with _error",
                                             port_names[p], positions[k], lane));
          end
          read_register(port_register(p, PORT_RX_FRAMES), frames_after);
          if (frames_after - frames_before[p] != 32'd2) begin
            fail("rx_early_count", $sformatf("port %s: RX_FRAMES grew by %0d for a frame with /E/ at byte %0d (/S/ in lane %0d) and a clean frame",
                                             port_names[p], frames_after - frames_before[p], positions[k], lane));
          end
        end
      end
    end
  endtask

  // offsets far outside 32 bits, of either sign, with the seconds difference near 2^47 and 2^48
  typedef struct {
    bit relative;
    logic [79:0] origin;
    real offset;
  } offset_case_t;

  typedef struct {
    int port;
    logic [79:0] master;
    real offset;
  } offset_expected_t;

  offset_expected_t offset_list [$];

  function automatic offset_case_t absolute_origin(logic [47:0] sec, logic [31:0] ns);
    offset_case_t c;
    c.relative = 0;
    c.origin = {sec, ns};
    c.offset = 0.0;
    return c;
  endfunction

  function automatic offset_case_t relative_origin(real offset);
    offset_case_t c;
    c.relative = 1;
    c.origin = '0;
    c.offset = offset;
    return c;
  endfunction

  task automatic reload_time(logic [47:0] sec, logic [29:0] ns);
    real capture_instant;
    load_sec = sec;
    load_ns = ns;
    write_register(REG_LOAD_SEC_HIGH, {16'd0, sec[47:32]});
    write_register(REG_LOAD_SEC_LOW, sec[31:0]);
    write_register(REG_LOAD_NS, {2'd0, ns});
    write_control(1);
    pulse_time_load(1, capture_instant);
    wait_core_cycles(4);
  endtask

  // one Sync per case on ports a and b, each from its own master. The expected offset is taken from the
  // model before the next load moves local time
  task automatic offset_group(string what, offset_case_t cases [$], int first_master);
    frame sent [$];
    frame f;
    ptp_message message;
    offset_expected_t expected;
    real offset;
    for (int k = 0; k < cases.size(); k++) begin
      for (int p = PORT_A; p <= PORT_B; p++) begin
        message = sync_message(master_identity(p, first_master + k), 16'(first_master + k + 1000 * p));
        if (cases[k].relative) begin
          message.body_timestamp = clock_model.timestamp_at($realtime - cases[k].offset);
        end else begin
          message.body_timestamp = cases[k].origin;
        end
        f = rx_ptp(p, message, layer2());
        sent.push_back(f);
        rx_plan[p].push(f);
      end
      wait_ns(300.0);
    end
    drain(5000.0, what);
    for (int k = 0; k < sent.size(); k++) begin
      f = sent[k];
      if (!f.delivered) begin
        fail("offset_saturation", $sformatf("%s: Sync of master %020h on port %s was not delivered", what, f.source_port, port_names[f.port]));
        continue;
      end
      offset = clock_model.at(f.ref_time) - (clock_model.relative_ts(f.body_timestamp) + correction_ns(f.correction)
                                             + real'(link_delay_expected[f.port]) / 65536.0);
      expected.port = f.port;
      expected.master = f.source_port;
      expected.offset = offset;
      offset_list.push_back(expected);
      note($sformatf("%s: port %s master %020h origin %0d s %0d ns, offset %0.6e ns", what, port_names[f.port], f.source_port,
                     f.body_timestamp[79:32], f.body_timestamp[31:0], offset));
    end
  endtask

  function automatic real saturate(real value, real low, real high);
    return value > high ? high : (value < low ? low : value);
  endfunction

  task automatic check_offset_entries();
    logic [255:0] entry;
    int index [string];
    string key;
    real held;
    real tolerance;
    real sum;
    real square;
    real square_tolerance;
    offset_expected_t expected;
    for (int p = PORT_A; p <= PORT_B; p++) begin
      for (int e = 0; e < 64; e++) begin
        read_entry(p == PORT_A ? TABLE_STATS_A : TABLE_STATS_B, e, 32, 3, entry);
        if (entry[80]) begin
          index[$sformatf("%0d/%020h", p, entry[79:0])] = e;
        end
      end
    end
    for (int k = 0; k < offset_list.size(); k++) begin
      expected = offset_list[k];
      key = $sformatf("%0d/%020h", expected.port, expected.master);
      if (!index.exists(key)) begin
        fail("offset_saturation", $sformatf("port %s master %020h has no statistics entry", port_names[expected.port], expected.master));
        continue;
      end
      read_entry(expected.port == PORT_A ? TABLE_STATS_A : TABLE_STATS_B, index[key], 32, 8, entry);

      // a saturated offset is exact, one in range is within the ingress bound and the rule's nanosecond
      held = saturate(expected.offset, -2147483648.0, 2147483647.0);
      tolerance = (held == expected.offset) ? TIMESTAMP_BOUND + 1.0 : 0.0;
      sum = real'($signed(entry[143:96]));
      square = real'(entry[207:144]);
      square_tolerance = 2.0 * (held < 0.0 ? -held : held) * tolerance + 1.0e6;
      note($sformatf("port %s master %020h offset %0.6e ns: count %0d, sum %0d, minimum %0d, maximum %0d", port_names[expected.port],
                     expected.master, expected.offset, entry[95:81], $signed(entry[143:96]), $signed(entry[231:208]), $signed(entry[255:232])));
      if (entry[95:81] != 15'd1) begin
        fail("offset_saturation", $sformatf("port %s master %020h counts %0d updates, expected 1", port_names[expected.port],
                                            expected.master, entry[95:81]));
      end
      if (sum - held > tolerance || held - sum > tolerance) begin
        fail("offset_saturation", $sformatf("port %s master %020h offset %0.6e ns: sum %0d, expected %0.1f", port_names[expected.port],
                                            expected.master, expected.offset, $signed(entry[143:96]), held));
      end
      if (square - held * held > square_tolerance || held * held - square > square_tolerance) begin
        fail("offset_saturation", $sformatf("port %s master %020h offset %0.6e ns: sum of squares %0d, expected %0.6e",
                                            port_names[expected.port], expected.master, expected.offset, entry[207:144], held * held));
      end
      held = saturate(held, -8388608.0, 8388607.0);
      if (real'($signed(entry[231:208])) != held || real'($signed(entry[255:232])) != held) begin
        fail("offset_saturation", $sformatf("port %s master %020h offset %0.6e ns: minimum %0d and maximum %0d, expected %0.0f",
                                            port_names[expected.port], expected.master, expected.offset, $signed(entry[231:208]),
                                            $signed(entry[255:232]), held));
      end
    end
  endtask

  task automatic test_offset_sign();
    offset_case_t cases [$];
    rx_ppm[0] = 20.0;
    rx_ppm[1] = -20.0;
    rx_ppm[2] = 0.0;
    tx_ppm = 0.0;
    sync_enable = 1;
    load_sec = 48'h8000_0000_0005;
    load_ns = 30'd100_000_000;
    bring_up(1);
    wait_ns(1000.0);
    offset_list.delete();

    // local time just above 2^47 s
    cases.delete();
    cases.push_back(absolute_origin(48'd3, 32'd0));
    cases.push_back(absolute_origin(48'hFFFF_FFFF_FFFE, 32'd0));
    cases.push_back(absolute_origin(48'h4000_0000_0000, 32'd0));
    cases.push_back(absolute_origin(48'hC000_0000_0005, 32'd0));
    cases.push_back(relative_origin(2147483647.0 - 2000.0));
    cases.push_back(relative_origin(2147483648.0 + 2000.0));
    cases.push_back(relative_origin(-2147483648.0 + 2000.0));
    cases.push_back(relative_origin(-2147483648.0 - 2000.0));
    offset_group("local time just above 2^47 s", cases, 60);

    // local time just below 2^47 s
    reload_time(48'h7FFF_FFFF_FFFB, 30'd100_000_000);
    cases.delete();
    cases.push_back(absolute_origin(48'hFFFF_FFFF_FFFF, 32'd0));
    cases.push_back(absolute_origin(48'd3, 32'd0));
    offset_group("local time just below 2^47 s", cases, 70);

    // local time near 2^48 s
    reload_time(48'hFFFF_FFFF_FFFD, 30'd100_000_000);
    cases.delete();
    cases.push_back(absolute_origin(48'd0, 32'd0));
    cases.push_back(absolute_origin(48'hFFFF_FFFF_FFFF, 32'd0));
    offset_group("local time near 2^48 s", cases, 75);

    // local time near 0 s
    reload_time(48'd1, 30'd100_000_000);
    cases.delete();
    cases.push_back(absolute_origin(48'hFFFF_FFFF_FFFF, 32'd0));
    cases.push_back(absolute_origin(48'd0, 32'd0));
    offset_group("local time near 0 s", cases, 80);

    wait_ns(1000.0);
    check_offset_entries();
  endtask

  // port_enable cleared after a frame's last word and before the acceptance time of the slot that would continue its
  // burst, with nothing offered: port_enable takes effect at the next frame start (interface, Where requests meet),
  // so the frame offered after the port is enabled again is sent and counted, and the peer delay engine keeps
  // sending a request every interval, dropped while the port is disabled, and answers the partner (interface,
  // fab_tx and Peer delay)
  task automatic test_enable_slot();
    frame f;
    frame next;
    real interval;
    real from;
    real due;
    real deadline;
    real asserted;
    int seen;
    logic [31:0] aborts_before;
    logic [31:0] aborts_after;
    pdelay_enabled = 3'b111;
    pdelay_interval_units = 1;
    for (int p = 0; p < PORTS; p++) begin
      link_delay_exact[p] = 0;
      request_starts[p] = new();
    end
    bring_up(1);
    interval = request_interval();
    partner_running = 1;
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      fork
        partner_loop(port);
      join_none
    end
    deadline = $realtime + 15000.0;
    while ((request_starts[PORT_A].size() == 0 || request_starts[PORT_B].size() == 0) && $realtime < deadline) begin
      wait_core_cycles(16);
    end
    if (request_starts[PORT_A].size() == 0 || request_starts[PORT_B].size() == 0) begin
      fail("enable_slot", "ports a and b sent no Pdelay_Req after the grid measured");
      return;
    end

    // a fabric frame of 111 bytes on port b with nothing behind it, port b disabled 0 to 24 ns after its last word
    // was accepted, enabled again 1.5 us later, and a frame of 100 bytes offered 100 ns after that
    for (int step = 0; step <= 8; step++) begin
      read_register(port_register(PORT_B, PORT_TX_ABORTS), aborts_before);
      f = tx_plain(PORT_B, 111);
      tx_plan[PORT_B].push(f);
      deadline = $realtime + 5000.0;
      while (f.last_accept_time == 0.0 && $realtime < deadline) begin
        wait_core_cycles(1);
      end
      if (f.last_accept_time == 0.0) begin
        fail("enable_slot", $sformatf("step %0d: port b did not take the frame of 111 bytes", step));
        break;
      end
      wait_until(f.last_accept_time + 3.0 * real'(step));
      asserted = $realtime;
      port_enabled = 3'b101;
      write_control(0);
      wait_ns(1500.0);
      port_enabled = 3'b111;
      write_control(0);
      forget_sequences(3'b010);
      // the partner's answers that arrive while the port is disabled are dropped on receive
      lenient_window(1, 0, 3'b010, asserted - 300.0, $realtime + 300.0);
      wait_ns(100.0);
      next = tx_plain(PORT_B, 100);
      tx_plan[PORT_B].push(next);
      deadline = $realtime + 2000.0;
      while (!sent_whole(PORT_B, next) && $realtime < deadline) begin
        wait_core_cycles(4);
      end
      if (!sent_whole(PORT_B, f) || !sent_whole(PORT_B, next)) begin
        fail("enable_slot_lost", $sformatf("step %0d: port b sent the frame of 111 bytes %0d and the frame of 100 bytes offered after it was enabled again %0d (accepted at %0.3f ns)",
                                           step, sent_whole(PORT_B, f), sent_whole(PORT_B, next), next.accept_time));
      end
      read_register(port_register(PORT_B, PORT_TX_ABORTS), aborts_after);
      if (aborts_after != aborts_before) begin
        fail("enable_slot_count", $sformatf("step %0d: TX_ABORTS of port b grew by %0d", step, aborts_after - aborts_before));
      end
    end
    from = $realtime;
    expect_requests(3'b010, from, from + interval + REQUEST_SLACK, "port b after the disabled continuing slots");
    expect_answers(3'b010, 600, "port b after the disabled continuing slots");

    // the engine alone on port a: port a disabled from 60 to 18 ns before the start of a request, so that the write
    // takes effect around the acceptance of the request's last word, enabled again 2.1 us later, and a request from
    // the partner 2.8 us after that
    for (int step = 0; step < 8; step++) begin
      seen = request_starts[PORT_A].size();
      deadline = $realtime + 3.0 * interval;
      while (request_starts[PORT_A].size() == seen && $realtime < deadline) begin
        wait_core_cycles(1);
      end
      if (request_starts[PORT_A].size() == seen) begin
        fail("enable_slot", $sformatf("step %0d: port a sent no Pdelay_Req to time the write by", step));
        break;
      end
      due = request_starts[PORT_A].at(request_starts[PORT_A].size() - 1) + interval;
      wait_until(due - 60.0 + 6.0 * real'(step));
      asserted = $realtime;
      port_enabled = 3'b110;
      write_control(0);
      wait_ns(2100.0);
      port_enabled = 3'b111;
      write_control(0);
      forget_sequences(3'b001);
      lenient_window(1, 0, 3'b001, asserted - 300.0, $realtime + 300.0);
      from = $realtime;
      wait_ns(2800.0);
      expect_answers(3'b001, 700 + step, $sformatf("port a enabled again, step %0d", step));
      expect_requests(3'b001, from, from + interval + REQUEST_SLACK, $sformatf("port a enabled again, step %0d", step));
    end

    partner_running = 0;
    pdelay_enabled = 3'b000;
    write_control(0);
    wait_ns(2000.0);
    drain(5000.0, "peer delay after disabled continuing slots");
  endtask

  initial begin : run_enable_slot
    wait (started);
    if (test_name == "enable_slot") begin
      start_watchdog(180_000);
      test_enable_slot();
      finish_run();
    end
  end

  initial begin : run_pdelay_disable
    wait (started);
    if (test_name == "pdelay_disable") begin
      start_watchdog(135_000);
      test_pdelay_disable();
      finish_run();
    end
  end

  initial begin : run_rx_early_end
    wait (started);
    if (test_name == "rx_early_end") begin
      start_watchdog(11_250);
      test_rx_early_end();
      finish_run();
    end
  end

  initial begin : run_offset_sign
    wait (started);
    if (test_name == "offset_sign") begin
      start_watchdog(33_750);
      test_offset_sign();
      finish_run();
    end
  end
