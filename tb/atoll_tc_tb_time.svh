  // shared by the time tests
  function automatic real time_magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  // own copy of the frames on each transmit port, so that an egress time is read from the correction field
  // itself, whole seconds included
  class time_wire_frame;
    real start_time;
    byte_queue_t bytes;
  endclass

  class time_wire_list;
    time_wire_frame items [$];

    function void push(time_wire_frame seen);
      items.push_back(seen);
    endfunction

    function time_wire_frame find(real start_time);
      foreach (items[k]) begin
        if (items[k].start_time > start_time - 0.001 && items[k].start_time < start_time + 0.001) begin
          return items[k];
        end
      end
      return null;
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  time_wire_list time_wire [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_time_wire
    initial begin
      time_wire_frame current;
      real launch_time;
      int state;
      int preamble;
      byte unsigned value;
      logic is_control;
      time_wire[p] = new();
      state = 0;
      preamble = 0;
      wait (started);
      if (test_name inside {"load_egress", "comp_change", "long_residence", "cases"}) begin
        forever begin
          @(posedge tx_clk);
          launch_time = $realtime;
          @(negedge tx_clk);
          for (int k = 0; k < 8; k++) begin
            value = pcs_tx_data[p][8*k +: 8];
            is_control = pcs_tx_ctrl[p][k];
            if (state == 0) begin
              if (is_control === 1'b1 && value == PCS_START) begin
                current = new();
                current.start_time = launch_time + ((k == 4) ? LANE4_OFFSET_NS : 0.0);
                preamble = 0;
                state = 1;
              end
            end else if (state == 1) begin
              preamble++;
              if (preamble == 7) begin
                state = 2;
              end
            end else if (is_control === 1'b0) begin
              current.bytes.push_back(value);
            end else begin
              if (value == PCS_TERMINATE) begin
                time_wire[p].push(current);
              end
              state = 0;
            end
          end
        end
      end
    end
  end

  // egress time reported by an event frame that left whole, against local time at its start
  function automatic bit time_egress(int p, frame offered, output real error);
    time_wire_frame seen;
    logic [63:0] correction_out;
    real reported;
    error = 0.0;
    if (!offered.is_event || offered.is_truncated || offered.ref_time == 0.0) begin
      return 0;
    end
    seen = time_wire[p].find(offered.ref_time);
    if (seen == null || seen.bytes.size() < offered.cf_offset + 8) begin
      return 0;
    end
    correction_out = 64'(get_field(seen.bytes, offered.cf_offset, 8));
    reported = correction_ns(correction_out - offered.correction) + clock_model.relative_ts(offered.ts);
    if (offered.msg_type == MSG_SYNC) begin
      reported -= real'(offered.link_delay) / 65536.0;
    end
    error = reported - clock_model.at(offered.ref_time);
    return 1;
  endfunction

  task automatic time_clear();
    clear_statistics();
    for (int p = 0; p < PORTS; p++) begin
      time_wire[p].clear();
    end
  endtask

  // one plain frame per port, which leaves only once the transmit grid has measured. The plan empties as soon
  // as the source holds the frame, so the wait is on the wire
  task automatic time_wait_grid();
    real deadline;
    bit waiting;
    clear_statistics();
    for (int p = 0; p < PORTS; p++) begin
      tx_plan[p].push(tx_plain(p, 64));
    end
    deadline = $realtime + 20000.0;
    do begin
      wait_core_cycles(16);
      waiting = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (tx_wire[p].size() == 0) begin
          waiting = 1;
        end
      end
    end while (waiting && $realtime < deadline);
    if (waiting) begin
      fail("transmit_grid", "a plain frame offered on every port did not leave within 20 us");
    end
    drain(2000.0, "transmit grid");
  endtask

  // event frames of every type, with and without a VLAN tag, at layer 2 and in UDP
  function automatic frame time_event(int p, int k, real age_ns);
    ptp_message message;
    encapsulation shape;
    int types [4];
    types = '{MSG_SYNC, MSG_DELAY_REQ, MSG_PDELAY_REQ, MSG_PDELAY_RESP};
    message = new(types[k % 4]);
    message.source_port = master_identity(p, 50);
    message.sequence_id = 16'(k);
    message.correction = 64'(k) << 18;
    message.requesting_port = {64'h0011_22FF_FE33_4455, 16'd3};
    shape = new((k / 4) % 2, 0, (k / 8) % 2, 0);
    return tx_ptp(p, message, shape, age_ns, 32'h0003_4000 + 32'(k));
  endfunction

  // load_egress: event frames right after local time is stepped
  task automatic time_step_offer(int frames);
    time_clear();
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < frames; k++) begin
        tx_plan[p].push(time_event(p, k + p, 0.0));
      end
    end
  endtask

  // the first frame on each port starts a new burst, at the first slot at least L after its offer or after the
  // grid's pause of 200 slots that follows a step (interface, Time)
  task automatic time_step_check(string what, int frames, real step_instant, real offer_instant);
    real error;
    real low;
    real high;
    real first_start;
    real last_start;
    real ready_instant;
    int timed;
    frame f;
    drain(10000.0, what);
    for (int p = 0; p < PORTS; p++) begin
      timed = 0;
      low = 1.0e18;
      high = -1.0e18;
      first_start = 1.0e18;
      last_start = 0.0;
      for (int k = 0; k < tx_wire[p].size(); k++) begin
        f = tx_wire[p].at(k);
        if (!time_egress(p, f, error)) begin
          continue;
        end
        timed++;
        if (error < low) low = error;
        if (error > high) high = error;
        if (f.ref_time < first_start) first_start = f.ref_time;
        if (f.ref_time > last_start) last_start = f.ref_time;
        if (time_magnitude(error) > TIMESTAMP_BOUND) begin
          fail("egress_after_time_step", $sformatf("%s: port %s frame %0d (%s) started %0.1f ns after the step with egress error %0.3f ns",
                                                   what, port_names[p], f.serial, f.kind, f.ref_time - step_instant, error));
        end
      end
      $display("%s, port %s: %0d event frames timed, started %0.1f to %0.1f ns after the step, egress error %0.3f to %0.3f ns", what,
               port_names[p], timed, first_start - step_instant, last_start - step_instant, low, high);
      if (timed != frames) begin
        fail("egress_after_time_step", $sformatf("%s: port %s timed %0d of %0d event frames", what, port_names[p], timed, frames));
      end
      ready_instant = step_instant + 200.0 * tx_period() / 2.0;
      if (offer_instant > ready_instant) begin
        ready_instant = offer_instant;
      end
      if (first_start - ready_instant > 16.0 * tx_period() / 2.0 + tx_period() + 2.0 * core_period) begin
        fail("start_after_time_step", $sformatf("%s: port %s started its first frame %0.1f ns after the offer and %0.1f ns after the step, more than L plus two slots and two core cycles after the later of the offer and the grid's pause",
                                                what, port_names[p], first_start - offer_instant, first_start - step_instant));
      end
    end
  endtask

  task automatic test_load_egress();
    real capture_instant;
    real step_instant;
    real offer_instant;
    logic [127:0] captured;
    logic [63:0] current_ns;
    logic [63:0] adjust_total;
    logic [47:0] adjust_sec;
    logic [29:0] adjust_ns;
    logic [47:0] step_sec [3];
    logic [29:0] step_ns [3];
    int frames;
    rx_ppm[0] = 0.0;
    rx_ppm[1] = 0.0;
    rx_ppm[2] = 0.0;
    tx_ppm = 30.0;
    check_bounds = 0;
    frames = 11;

    // time stays invalid after the reset, so that the one adjustment can act
    model_reset();
    reset_all();
    wait_core_ready();
    program_block(1, 0);
    expect_register(REG_STATUS, 32'h1, 32'h3, "STATUS before the adjustment");
    time_wait_grid();

    // adjustment from the captured local time to 100.3 s
    pulse_time_load(0, capture_instant);
    wait_core_cycles(4);
    read_capture(captured);
    current_ns = 64'(captured >> 32);
    adjust_total = 64'd100_300_000_000 - current_ns;
    adjust_sec = 48'(adjust_total / 64'd1_000_000_000);
    adjust_ns = 30'(adjust_total % 64'd1_000_000_000);
    write_register(REG_ADJUST_SEC_HIGH, {16'd0, adjust_sec[47:32]});
    write_register(REG_ADJUST_SEC_LOW, adjust_sec[31:0]);
    load_sec = 48'd100;
    load_ns = 30'd300_000_000;
    clock_model.load(capture_instant, core_period, increment_at_reset, 100, 300_000_000);
    clock_model.offset = real'(captured[31:0]) / 4294967296.0;
    write_register(REG_ADJUST_NS, {2'd0, adjust_ns});
    step_instant = $realtime;
    time_valid_expected = 1;
    offer_instant = $realtime;
    time_step_offer(frames);
    expect_register(REG_STATUS, 32'h3, 32'h3, "STATUS after the adjustment");
    time_step_check("after the adjustment", frames, step_instant, offer_instant);

    // armed loads at three phases of the grid
    step_sec = '{48'd100, 48'h0001_0000_0005, 48'd1};
    step_ns = '{30'd300_000_000, 30'd999_999_850, 30'd0};
    for (int step = 0; step < 3; step++) begin
      wait_ns(700.0 + real'($urandom_range(0, 600)));
      load_sec = step_sec[step];
      load_ns = step_ns[step];
      write_register(REG_LOAD_SEC_HIGH, {16'd0, load_sec[47:32]});
      write_register(REG_LOAD_SEC_LOW, load_sec[31:0]);
      write_register(REG_LOAD_NS, {2'd0, load_ns});
      write_control(1);
      pulse_time_load(1, capture_instant);
      step_instant = capture_instant + core_period;
      @(posedge core_clk);
      offer_instant = $realtime;
      time_step_offer(frames);
      write_control(0);
      time_step_check($sformatf("after load %0d of %0d.%09d s", step + 1, load_sec, load_ns), frames, step_instant, offer_instant);
    end
  endtask

  initial begin : run_load_egress
    wait (started);
    if (test_name == "load_egress") begin
      start_watchdog(45_000);
      test_load_egress();
      finish_run();
    end
  end

  // long_residence: event frames whose ingress lies up to just under one second before their egress
  task automatic residence_group(real age_ns, string where);
    real error;
    real low;
    real high;
    int frames;
    int timed;
    frame f;
    frames = 4;
    time_clear();
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < frames; k++) begin
        tx_plan[p].push(time_event(p, 4 * p + k, age_ns));
      end
    end
    drain(5000.0, $sformatf("residence %0.0f ns", age_ns));
    timed = 0;
    low = 1.0e18;
    high = -1.0e18;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < tx_wire[p].size(); k++) begin
        f = tx_wire[p].at(k);
        if (!time_egress(p, f, error)) begin
          continue;
        end
        timed++;
        if (error < low) low = error;
        if (error > high) high = error;
        if (time_magnitude(error) > TIMESTAMP_BOUND) begin
          fail("residence_modulo", $sformatf("%s: port %s frame %0d (%s) with a residence of %0.0f ns, ingress at %0d ns and egress at %0d ns of their seconds, has egress error %0.3f ns",
                                             where, port_names[p], f.serial, f.kind, clock_model.at(f.ref_time) - clock_model.relative_ts(f.ts),
                                             f.ts[31:0], clock_model.timestamp_at(f.ref_time) & 80'hFFFF_FFFF, error));
        end
      end
    end
    $display("residence %0.0f ns, %s: %0d event frames timed, egress error %0.3f to %0.3f ns", age_ns, where, timed, low, high);
    if (timed != PORTS * frames) begin
      fail("residence_modulo", $sformatf("residence %0.0f ns, %s: %0d of %0d event frames timed", age_ns, where, timed, PORTS * frames));
    end
  endtask

  task automatic test_long_residence();
    real capture_instant;
    real ages [10];
    logic [29:0] first_ns [2];
    string where [2];
    rx_ppm[0] = 0.0;
    rx_ppm[1] = 0.0;
    rx_ppm[2] = 0.0;
    tx_ppm = -40.0;
    bring_up(1);
    time_wait_grid();
    check_bounds = 0;

    // the first group is offered 1 us after each load. In the first pass every egress stays in the second of its
    // ingress, and in the second every egress follows a second boundary that lies after its ingress, which
    // leaves room for a residence 1 us under a second
    ages = '{150.0, 3.0e8, 4.5e8, 5.0e8, 5.36e8, 5.37e8, 5.45e8, 7.5e8, 999_990_000.0, 999_999_000.0};
    first_ns = '{30'd999_990_400, 30'd999_999_990};
    where = '{"same second", "across a second boundary"};
    for (int pass = 0; pass < 2; pass++) begin
      load_sec = {16'($urandom_range(0, 65535)), $urandom()};
      load_ns = first_ns[pass] - 30'd1000;
      write_register(REG_LOAD_SEC_HIGH, {16'd0, load_sec[47:32]});
      write_register(REG_LOAD_SEC_LOW, load_sec[31:0]);
      write_register(REG_LOAD_NS, {2'd0, load_ns});
      write_control(1);
      pulse_time_load(1, capture_instant);
      write_control(0);
      // frames wait 1 us after the load, so that this test does not depend on how soon the transmit grid
      // follows a time step
      while (clock_model.at($realtime) < 1000.0) begin
        wait_core_cycles(1);
      end
      note($sformatf("local time loaded to %0d.%09d s", load_sec, load_ns));
      for (int k = 0; k < 9 + pass; k++) begin
        residence_group(ages[k], where[pass]);
      end
    end
  endtask

  initial begin : run_long_residence
    wait (started);
    if (test_name == "long_residence") begin
      start_watchdog(45_000);
      test_long_residence();
      finish_run();
    end
  end

  // comp_change: compensation registers written around a frame's start
  int comp_write_cycles;

  // a write presented alone, so that its handshake falls on the cfg edge nearest the target instant. A cfg
  // edge follows each cfg falling edge by one core period
  task automatic comp_write_at(logic [15:0] address, logic [31:0] data, real target, output real handshake);
    bit address_taken;
    bit data_taken;
    int cycles;
    logic [1:0] response;
    @(negedge cfg_clk);
    while ($realtime + core_period < target - core_period + 0.001) begin
      @(negedge cfg_clk);
    end
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    handshake = 0.0;
    cycles = 0;
    while ((axi_awvalid || axi_wvalid) && cycles < 100) begin
      address_taken = axi_awvalid && axi_awready === 1'b1;
      data_taken = axi_wvalid && axi_wready === 1'b1;
      @(posedge cfg_clk);
      if (address_taken || data_taken) begin
        handshake = $realtime;
      end
      @(negedge cfg_clk);
      if (address_taken) begin
        axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        axi_wvalid = 1'b0;
      end
      cycles++;
    end
    cycles = 0;
    while (axi_bvalid !== 1'b1 && cycles < AXI_TIMEOUT) begin
      @(negedge cfg_clk);
      cycles++;
    end
    response = axi_bresp;
    axi_bready = 1'b1;
    @(negedge cfg_clk);
    axi_bready = 1'b0;
    if (axi_awvalid || axi_wvalid || cycles >= AXI_TIMEOUT || response !== RESP_OKAY) begin
      fail("axi_response", $sformatf("timed write of %04h: valid %b%b, response %02b", address, axi_awvalid, axi_wvalid, response));
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
    end
  endtask

  // core cycles from a write's handshake to the edge that changes the register, found from the local time that
  // SNAPSHOT copies in the cycle that executes the write
  task automatic comp_measure_latency();
    int votes [24];
    int best;
    real handshake;
    logic [31:0] high;
    logic [31:0] low;
    logic [31:0] ns;
    logic [127:0] snap;
    for (int j = 0; j < 24; j++) begin
      votes[j] = 0;
    end
    for (int trial = 0; trial < 5; trial++) begin
      wait_core_cycles(3 + trial);
      comp_write_at(REG_SNAPSHOT, 32'h1, 0.0, handshake);
      read_register(REG_SNAP_SEC_HIGH, high);
      read_register(REG_SNAP_SEC_LOW, low);
      read_register(REG_SNAP_NS, ns);
      snap = 128'({high[15:0], low}) * 128'd1_000_000_000 + 128'(ns[29:0]);
      for (int j = 0; j < 24; j++) begin
        if ((model_fixed(handshake + real'(j) * core_period) >> 32) == snap) begin
          votes[j]++;
        end
      end
    end
    best = 0;
    for (int j = 1; j < 24; j++) begin
      if (votes[j] > votes[best]) begin
        best = j;
      end
    end
    if (votes[best] < 4) begin
      fail("comp_change_setup", $sformatf("no cycle after the handshake matches 4 of 5 snapshots (best %0d with %0d)", best, votes[best]));
    end
    comp_write_cycles = best + 1;
    note($sformatf("a register write takes effect %0d core cycles after its handshake", comp_write_cycles));
  endtask

  // the timestamp must carry the old or the new compensation whole
  function automatic void comp_judge(string check, string name, int p, real error, logic [31:0] table_value, logic [31:0] old_value,
                                     logic [31:0] new_value, int offset, string reference);
    real old_error;
    real new_error;
    logic [31:0] used;
    old_error = error - (real'($signed(old_value)) - real'($signed(table_value))) / 65536.0;
    new_error = error - (real'($signed(new_value)) - real'($signed(table_value))) / 65536.0;
    used = 32'(longint'($floor(real'($signed(table_value)) + error * 65536.0 + 0.5)));
    if (time_magnitude(old_error) > TIMESTAMP_BOUND && time_magnitude(new_error) > TIMESTAMP_BOUND) begin
      fail(check, $sformatf("port %s, %s written from %08h to %08h changed %0d core cycles after %s: the timestamp is off by %0.3f ns with the old value and %0.3f ns with the new, as if about %08h had been used",
                            port_names[p], name, old_value, new_value, offset, reference, old_error, new_error, used));
    end
  endfunction

  function automatic void comp_settled(string name, int p, bit timed, real measured, logic [31:0] table_value, logic [31:0] value);
    real error;
    error = measured - (real'($signed(value)) - real'($signed(table_value))) / 65536.0;
    if (!timed) begin
      fail("comp_settled", $sformatf("port %s, %s %08h: the frame was not timed", port_names[p], name, value));
    end else if (time_magnitude(error) > TIMESTAMP_BOUND) begin
      fail("comp_settled", $sformatf("port %s, a frame long after %s became %08h is off by %0.3f ns with it", port_names[p], name, value, error));
    end
  endfunction

  // ingress error of one delivered frame, as the receive monitor measures it
  function automatic real comp_ingress_error(frame f);
    return clock_model.relative_ts(f.delivered_ts) - clock_model.at(f.ref_time);
  endfunction

  // a plain frame, then at once a Delay_Req whose first word is accepted about aim core cycles before the register changes
  task automatic comp_egress_round(int p, int length, int aim, logic [31:0] old_value, logic [31:0] new_value, output int offset);
    frame plain;
    frame request;
    real predicted;
    real handshake;
    real error;
    bit timed;
    int deficit;
    int cycles;
    time_clear();
    plain = tx_plain(p, length);
    request = time_event(p, 1, 1000.0);
    tx_plan[p].push(plain);
    tx_plan[p].push(request);
    cycles = 0;
    while (plain.accept_time == 0.0 && cycles < 20000) begin
      wait_core_cycles(1);
      cycles++;
    end
    deficit = 0;
    predicted = plain.accept_time + real'(burst_slots(length, deficit)) * tx_period() / 2.0;
    comp_write_at(port_register(p, PORT_EGRESS_COMP), new_value, predicted + real'(aim - comp_write_cycles) * core_period, handshake);
    drain(3000.0, "egress compensation change");
    offset = $rtoi($floor((handshake - request.accept_time) / core_period + 0.5)) + comp_write_cycles;
    if (!time_egress(p, request, error)) begin
      fail("egress_comp_whole", $sformatf("port %s: the Delay_Req did not leave whole", port_names[p]));
    end else begin
      comp_judge("egress_comp_whole", "EGRESS_COMP", p, error, egress_comp[p], old_value, new_value, offset,
                 "the Delay_Req's first word was accepted");
    end

    request = time_event(p, 1, 1000.0);
    tx_plan[p].push(request);
    drain(3000.0, "egress compensation settled");
    timed = time_egress(p, request, error);
    comp_settled("EGRESS_COMP", p, timed, error, egress_comp[p], new_value);
  endtask

  // a plain frame, then a Delay_Req whose /S/ is sampled about aim core cycles before the register changes
  task automatic comp_ingress_round(int p, int length, int aim, logic [31:0] old_value, logic [31:0] new_value, output int offset);
    frame plain;
    frame request;
    ptp_message message;
    real predicted;
    real handshake;
    int deficit;
    int cycles;
    time_clear();
    plain = rx_plain(p, length);
    message = new(MSG_DELAY_REQ);
    message.source_port = master_identity(p, 51);
    message.sequence_id = 16'(serial_next);
    request = rx_ptp(p, message, layer2());
    rx_plan[p].push(plain);
    rx_plan[p].push(request);
    cycles = 0;
    while (plain.sample_time == 0.0 && cycles < 20000) begin
      wait_core_cycles(1);
      cycles++;
    end
    deficit = 0;
    predicted = plain.sample_time + real'((plain.start_position + 4 * burst_slots(length, deficit)) / 8 - plain.start_position / 8) * rx_period(p);
    comp_write_at(port_register(p, PORT_INGRESS_COMP), new_value, predicted + real'(aim - comp_write_cycles) * core_period, handshake);
    drain(3000.0, "ingress compensation change");
    offset = $rtoi($floor((handshake - request.sample_time) / core_period)) + comp_write_cycles;
    if (!request.delivered) begin
      fail("ingress_comp_whole", $sformatf("port %s: the Delay_Req was not delivered", port_names[p]));
    end else begin
      comp_judge("ingress_comp_whole", "INGRESS_COMP", p, comp_ingress_error(request), ingress_comp[p], old_value, new_value, offset,
                 "the Delay_Req's /S/ was sampled");
    end

    message = new(MSG_DELAY_REQ);
    message.source_port = master_identity(p, 51);
    message.sequence_id = 16'(serial_next);
    request = rx_ptp(p, message, layer2());
    rx_plan[p].push(request);
    drain(3000.0, "ingress compensation settled");
    comp_settled("INGRESS_COMP", p, request.delivered, request.delivered ? comp_ingress_error(request) : 0.0, ingress_comp[p], new_value);
  endtask

  // rounds until the change has fallen in every core cycle from first to last relative to the frame's start.
  // Any two neighbours in the value list differ in every bit range from bit 18 up, so a mix of two values lies
  // more than 3.8 ns from both
  task automatic comp_sweep(bit ingress, int p, int first, int last);
    logic [31:0] values [4];
    int length;
    bit covered [32];
    int wanted;
    int offset;
    int bias;
    int rounds;
    string missing;
    string side;
    values = '{32'h0000_09E0, 32'hFFFF_EC5E, 32'h01E0_0973, 32'hFF77_F89D};
    for (int k = 0; k < 32; k++) begin
      covered[k] = 0;
    end
    write_register(port_register(p, ingress ? PORT_INGRESS_COMP : PORT_EGRESS_COMP), values[0]);
    bias = 0;
    rounds = 0;
    for (int round = 0; round < 4 * (last - first + 1); round++) begin
      wanted = last + 1;
      for (int k = last; k >= first; k--) begin
        if (!covered[k - first]) begin
          wanted = k;
        end
      end
      if (wanted > last) begin
        break;
      end
      // the plain frame's length and a short wait move the start against the cfg edges, on which the write lands
      length = 64 + (29 * round) % 177;
      wait_core_cycles($urandom_range(0, 3));
      if (ingress) begin
        comp_ingress_round(p, length, wanted - bias, values[round % 4], values[(round + 1) % 4], offset);
      end else begin
        comp_egress_round(p, length, wanted - bias, values[round % 4], values[(round + 1) % 4], offset);
      end
      bias = bias + offset - wanted;
      if (bias > 3 || bias < -3) begin
        bias = 0;
      end
      if (offset >= first && offset <= last) begin
        covered[offset - first] = 1;
      end
      rounds++;
    end
    write_register(port_register(p, ingress ? PORT_INGRESS_COMP : PORT_EGRESS_COMP), ingress ? ingress_comp[p] : egress_comp[p]);
    side = "egress";
    if (ingress) begin
      side = "ingress";
    end
    missing = "";
    for (int k = first; k <= last; k++) begin
      if (!covered[k - first]) begin
        missing = {missing, $sformatf(" %0d", k)};
      end
    end
    if (missing.len() == 0) begin
      $display("%s compensation on port %s: %0d rounds, changes at every core cycle from %0d to %0d after the frame's start", side,
               port_names[p], rounds, first, last);
    end else begin
      fail("comp_change_coverage", $sformatf("%s compensation on port %s never changed at core cycle%s from the frame's start",
                                             side, port_names[p], missing));
    end
  endtask

  task automatic test_comp_change();
    rx_ppm[0] = 20.0;
    rx_ppm[1] = -35.0;
    rx_ppm[2] = 0.0;
    tx_ppm = 15.0;
    load_sec = 48'd3000;
    load_ns = 30'd0;
    bring_up(1);
    time_wait_grid();
    check_bounds = 0;
    comp_measure_latency();
    for (int p = 0; p < PORTS; p++) begin
      comp_sweep(0, p, -2, 9);
    end
    comp_sweep(1, PORT_B, -2, 20);
  endtask

  initial begin : run_comp_change
    wait (started);
    if (test_name == "comp_change") begin
      start_watchdog(67_500);
      test_comp_change();
      finish_run();
    end
  end
