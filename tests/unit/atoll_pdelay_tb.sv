`timescale 1ns/1ps

module atoll_pdelay_tb;
  import atoll_pkg::*;

  localparam logic [63:0] CLOCK_IDENTITY = 64'h0011_22FF_FE33_4455;
  localparam logic [7:0] DOMAIN = 8'd4;
  localparam int RUN_CYCLES = 90_000;
  localparam int PORT_I_STOP = 20_000;
  localparam int STALL_PORT = 1;
  localparam int STALL_FROM = 40_000;
  localparam int STALL_LENGTH = 6_000;
  localparam int LATE_DELAY = 600;
  // frames apart, and time for the sequencer to take the late sample
  localparam int LATE_SPACING = 100;
  localparam longint SCALE = 64'd1 << 32;
  localparam int BAD_NONE = 0;
  localparam int BAD_SEQUENCE = 1;
  localparam int BAD_PORT = 2;
  localparam int BAD_TWO_STEP = 3;
  localparam int BAD_ERROR = 4;
  localparam int BAD_DOMAIN = 5;
  localparam int BAD_NEGATIVE = 6;
  localparam int BAD_LARGE = 7;
  localparam int BAD_LOST = 8;
  localparam int BAD_SECONDS = 9;

  logic clk = 1'b0;
  logic rst;
  cfg_t cfg;
  local_time_t time_now;
  ptp_rx_msg_t [PORTS-1:0] rx_msg;
  engine_word_t [PORTS-1:0] engine_word;
  logic [PORTS-1:0] engine_ready;
  egress_report_t [PORTS-1:0] egress_report;
  logic [PORTS-1:0][31:0] link_delay;
  logic [PORTS-1:0][6:0] link_delay_count;
  mem_req_t mem_req;
  logic mem_ready;
  mem_rsp_t mem_rsp;
  logic clear_done;
  port_events_t [PORTS-1:0] port_events;
  core_events_t core_events;

  always #0.5 clk = ~clk;

  atoll_pdelay dut (
    .clk(clk),
    .rst(rst),
    .cfg(cfg),
    .time_now(time_now),
    .rx_msg(rx_msg),
    .engine_word(engine_word),
    .engine_ready(engine_ready),
    .egress_report(egress_report),
    .link_delay(link_delay),
    .link_delay_count(link_delay_count),
    .mem_req(mem_req),
    .mem_ready(mem_ready),
    .mem_rsp(mem_rsp),
    .clear_done(clear_done),
    .port_events(port_events),
    .core_events(core_events)
  );

  int cycle = 0;
  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("error in cycle %0d: %s", cycle, message);
    end
  endtask

  // times
  function automatic local_time_t add_time(local_time_t t, longint units);
    local_time_t r;
    longint fine;
    longint ns_total;
    fine = longint'(t.frac) + units;
    r.frac = fine[31:0];
    ns_total = longint'(t.ns) + (fine >>> 32);
    r.sec = t.sec + 48'(ns_total / 1_000_000_000);
    r.ns = 30'(ns_total % 1_000_000_000);
    return r;
  endfunction

  function automatic local_time_t random_time();
    local_time_t t;
    t.sec = {$urandom, $urandom};
    case ($urandom_range(3, 0))
      0: t.ns = 30'(999_999_000 + $urandom_range(999, 0));
      1: t.ns = 30'(999_999_999);
      default: t.ns = 30'($urandom_range(999_999_999, 0));
    endcase
    t.frac = $urandom;
    return t;
  endfunction

  function automatic timestamp_t rounded(local_time_t t);
    local_time_t r;
    r = add_time(t, SCALE / 2);
    return {r.sec, 2'd0, r.ns};
  endfunction

  // sample as the engine keeps it: times cut to 2^-16 ns, result floored to 2^-12 ns
  function automatic bit expected_sample(local_time_t t1, local_time_t t4, logic [63:0] correction, output logic [27:0] sample);
    longint span;
    int seconds;
    longint x;
    seconds = int'(8'(t4.sec[7:0] - t1.sec[7:0]));
    span = (longint'(t4.ns) * 65536 + longint'(t4.frac[31:16])) - (longint'(t1.ns) * 65536 + longint'(t1.frac[31:16]));
    span += longint'(seconds) * 1_000_000_000 * 65536;
    x = span - longint'(correction);
    sample = 28'(x >>> 5);
    return seconds <= 1 && x >= 0 && x < (64'd1 << 33);
  endfunction

  // expected frame bytes, first byte first
  function automatic void frame_bytes(bit answer, int port, logic [15:0] sequence_id, logic [63:0] correction, logic [79:0] requester, output byte unsigned b[68]);
    logic [47:0] source;
    source = {CLOCK_IDENTITY[63:40], CLOCK_IDENTITY[23:0]};
    foreach (b[i]) begin
      b[i] = 0;
    end
    {b[0], b[1], b[2], b[3], b[4], b[5]} = 48'h0180_C200_000E;
    {b[6], b[7], b[8], b[9], b[10], b[11]} = source;
    {b[12], b[13]} = 16'h88F7;
    b[14] = answer ? 8'h03 : 8'h02;
    b[15] = 8'h02;
    {b[16], b[17]} = 16'd54;
    b[18] = DOMAIN;
    {b[22], b[23], b[24], b[25], b[26], b[27], b[28], b[29]} = answer ? correction : 64'd0;
    {b[34], b[35], b[36], b[37], b[38], b[39], b[40], b[41]} = CLOCK_IDENTITY;
    {b[42], b[43]} = 16'(port + 1);
    {b[44], b[45]} = sequence_id;
    b[46] = 8'h05;
    b[47] = 8'h7F;
    if (answer) begin
      {b[58], b[59], b[60], b[61], b[62], b[63], b[64], b[65], b[66], b[67]} = requester;
    end
  endfunction

  // bench state per port
  typedef struct {
    int due;
    local_time_t t1;
  } report_t;

  typedef struct {
    int due;
    ptp_rx_msg_t message;
  } injection_t;

  typedef struct {
    logic [15:0] sequence_id;
    logic [63:0] correction;
    logic [79:0] requester;
    timestamp_t receipt;
  } answer_t;

  typedef struct {
    logic [27:0] mean;
    logic [6:0] count;
  } published_t;

  // Per port lists are fixed rings, because some simulators mishandle arrays of queues.
  localparam int RING = 256;

  frame_word_t words [PORTS][16];
  int word_count [PORTS];
  timestamp_t first_ts [PORTS];
  logic first_add [PORTS];
  local_time_t word0_t1 [PORTS];
  report_t reports [PORTS][RING];
  int report_head [PORTS];
  int report_tail [PORTS];
  injection_t injections [PORTS][RING];
  int injection_head [PORTS];
  int injection_tail [PORTS];
  answer_t answers [PORTS][RING];
  int answer_head [PORTS];
  int answer_tail [PORTS];
  logic [15:0] next_sequence [PORTS];
  int next_request_at [PORTS];
  published_t expected [PORTS][RING];
  int expected_head [PORTS];
  int expected_tail [PORTS];
  published_t confirmed [PORTS];
  logic [27:0] history [PORTS][64];
  int history_count [PORTS];
  int history_pointer [PORTS];
  longint history_sum [PORTS];
  longint base_delay [PORTS];

  int requests_seen [PORTS];
  int answers_seen [PORTS];
  int responses_sent [PORTS];
  int samples_kept [PORTS];
  int samples_dropped [PORTS];
  int bad_cases [10];
  int count_req_tx [PORTS];
  int count_resp_tx [PORTS];
  int count_resp_rx [PORTS];
  int second_requests = 0;
  int third_requests = 0;
  bit stall [PORTS];
  bit late_answer [PORTS];
  bit late_pending [PORTS];
  int injection_hold [PORTS];
  logic [15:0] late_sequence [PORTS];
  int stall_requests = 0;
  int late_checked = 0;
  int updates = 0;
  int expected_updates = 0;

  function automatic published_t add_sample(int p, logic [27:0] sample);
    published_t r;
    if (history_count[p] == 64) begin
      history_sum[p] -= longint'(history[p][history_pointer[p]]);
    end else begin
      history_count[p]++;
    end
    history[p][history_pointer[p]] = sample;
    history_sum[p] += longint'(sample);
    history_pointer[p] = (history_pointer[p] + 1) % 64;
    r.mean = 28'(history_sum[p] / history_count[p]);
    r.count = 7'(history_count[p]);
    return r;
  endfunction

  function automatic ptp_rx_msg_t response_message(int p, logic [15:0] sequence_id, local_time_t t4, logic [63:0] correction);
    ptp_rx_msg_t m;
    m = '0;
    m.valid = 1'b1;
    m.msg_type = MSG_PDELAY_RESP;
    m.domain = DOMAIN;
    m.correction = correction;
    m.source_port = {$urandom, $urandom, 16'($urandom)};
    m.sequence_id = sequence_id;
    m.requesting_port = {CLOCK_IDENTITY, 16'(p + 1)};
    m.ingress_time = t4;
    return m;
  endfunction

  // link partner: answers each request after a turnaround, sometimes wrongly
  task automatic partner_answer(int p, logic [15:0] sequence_id, local_time_t t1);
    int bad;
    longint delay;
    longint turnaround;
    local_time_t t4;
    logic [63:0] correction;
    logic [27:0] sample;
    bit kept;
    injection_t wrong;
    injection_t right;
    bad = ($urandom_range(9, 0) < 7) ? BAD_NONE : 1 + $urandom_range(8, 0);
    if (late_answer[p]) begin
      bad = BAD_NONE;
    end
    bad_cases[bad]++;
    delay = base_delay[p] + longint'($urandom_range(199999, 0));
    if (bad == BAD_LARGE) begin
      delay = longint'(70_000) * 65536;
    end
    turnaround = longint'(20_000 + $urandom_range(399999, 0)) * 65536 + longint'($urandom_range(65535, 0));
    t4 = add_time(t1, (2 * delay + turnaround) << 16);
    if (bad == BAD_SECONDS) begin
      t4.sec = t4.sec + 48'd2;
    end
    correction = turnaround;
    if (bad == BAD_NEGATIVE) begin
      correction = turnaround + 3 * delay;
    end
    right.due = cycle + 20 + $urandom_range(299, 0);
    if (late_answer[p]) begin
      right.due = cycle + LATE_DELAY;
      late_sequence[p] = sequence_id;
      late_pending[p] = 1;
      late_answer[p] = 0;
    end
    right.message = response_message(p, sequence_id, t4, correction);
    // a wrong message that slips through would also give a different sample
    wrong = right;
    wrong.due = right.due - 5 - $urandom_range(9, 0);
    wrong.message.ingress_time = add_time(t4, longint'(1000) << 32);
    wrong.message.correction = 64'd0;
    case (bad)
      BAD_SEQUENCE: wrong.message.sequence_id = sequence_id + 16'd1;
      BAD_PORT: wrong.message.requesting_port[0] = !wrong.message.requesting_port[0];
      BAD_TWO_STEP: wrong.message.two_step = 1'b1;
      BAD_ERROR: wrong.message.frame_error = 1'b1;
      BAD_DOMAIN: wrong.message.domain = DOMAIN + 8'd1;
      default: ;
    endcase
    if (bad >= BAD_SEQUENCE && bad <= BAD_DOMAIN) begin
      injections[p][injection_tail[p] % RING] = wrong;
      injection_tail[p]++;
      if (bad == BAD_SEQUENCE || bad == BAD_PORT || bad == BAD_TWO_STEP) begin
        responses_sent[p]++;
      end
    end
    if (bad != BAD_LOST) begin
      injections[p][injection_tail[p] % RING] = right;
      injection_tail[p]++;
      responses_sent[p]++;
      kept = expected_sample(t1, t4, correction, sample);
      if (kept != (bad != BAD_NEGATIVE && bad != BAD_LARGE && bad != BAD_SECONDS)) begin
        fail("bench case does not give the sample it was meant to");
      end
      if (kept) begin
        expected[p][expected_tail[p] % RING] = add_sample(p, sample);
        expected_tail[p]++;
        samples_kept[p]++;
        expected_updates++;
      end else begin
        samples_dropped[p]++;
      end
    end
  endtask

  // link partner: its own request, now and then a bad one
  task automatic partner_request(int p, bit plain);
    injection_t request;
    int kind;
    request.due = cycle + 1;
    request.message = '0;
    request.message.valid = 1'b1;
    request.message.msg_type = MSG_PDELAY_REQ;
    request.message.domain = DOMAIN;
    request.message.correction = {$urandom_range(15, 0), $urandom};
    request.message.source_port = {$urandom, $urandom, 16'($urandom)};
    request.message.sequence_id = 16'($urandom);
    request.message.ingress_time = random_time();
    kind = plain ? 9 : $urandom_range(9, 0);
    if (kind == 0) begin
      request.message.domain = DOMAIN + 8'd3;
    end else if (kind == 1) begin
      request.message.frame_error = 1'b1;
    end else if (kind == 2) begin
      request.message.msg_type = MSG_SYNC;
    end else begin
      answers[p][answer_tail[p] % RING] = '{request.message.sequence_id, request.message.correction, request.message.source_port, rounded(request.message.ingress_time)};
      answer_tail[p]++;
    end
    injections[p][injection_tail[p] % RING] = request;
    injection_tail[p]++;

    // a second request while the first waits is answered too, a third is not
    if (!plain && kind >= 3 && $urandom_range(9, 0) == 0) begin
      request.due = cycle + 2 + $urandom_range(3, 0);
      request.message.sequence_id = request.message.sequence_id + 16'd1;
      request.message.source_port = ~request.message.source_port;
      request.message.ingress_time = add_time(request.message.ingress_time, longint'($urandom_range(9999, 1)) << 16);
      answers[p][answer_tail[p] % RING] = '{request.message.sequence_id, request.message.correction, request.message.source_port, rounded(request.message.ingress_time)};
      answer_tail[p]++;
      injections[p][injection_tail[p] % RING] = request;
      injection_tail[p]++;
      second_requests++;
      if (second_requests % 2 == 0) begin
        request.due = request.due + 1;
        request.message.sequence_id = request.message.sequence_id + 16'd1;
        request.message.correction = ~request.message.correction;
        injections[p][injection_tail[p] % RING] = request;
        injection_tail[p]++;
        third_requests++;
      end
    end
  endtask

  // one engine frame has been handed over
  task automatic check_frame(int p);
    byte unsigned want[68];
    byte unsigned got[68];
    bit answer;
    answer_t a;
    if (word_count[p] != 9) begin
      fail($sformatf("port %0d: frame of %0d words", p, word_count[p]));
      word_count[p] = 0;
      return;
    end
    for (int w = 0; w < 9; w++) begin
      if (words[p][w].keep != (w == 8 ? 8'h0F : 8'hFF) || words[p][w].last != (w == 8) || words[p][w].error) begin
        fail($sformatf("port %0d: word %0d has keep %h last %b error %b", p, w, words[p][w].keep, words[p][w].last, words[p][w].error));
      end
      for (int k = 0; k < 8; k++) begin
        if (8 * w + k < 68) begin
          got[8 * w + k] = words[p][w].data[8*k +: 8];
        end
      end
    end
    answer = got[14] == 8'h03;
    if (answer) begin
      answers_seen[p]++;
      if (answer_head[p] == answer_tail[p]) begin
        fail($sformatf("port %0d: answer without a request", p));
        word_count[p] = 0;
        return;
      end
      a = answers[p][answer_head[p] % RING];
      answer_head[p]++;
      frame_bytes(1, p, a.sequence_id, a.correction, a.requester, want);
      if (first_ts[p] != a.receipt || !first_add[p]) begin
        fail($sformatf("port %0d: answer ts %h add %b, expected %h", p, first_ts[p], first_add[p], a.receipt));
      end
    end else begin
      requests_seen[p]++;
      frame_bytes(0, p, next_sequence[p], 64'd0, 80'd0, want);
      if (first_add[p]) begin
        fail($sformatf("port %0d: request asks for residence time", p));
      end
      partner_answer(p, next_sequence[p], word0_t1[p]);
      next_sequence[p]++;
    end
    foreach (want[i]) begin
      if (want[i] != got[i]) begin
        fail($sformatf("port %0d: %s byte %0d is %h, expected %h", p, answer ? "answer" : "request", i, got[i], want[i]));
        break;
      end
    end
    word_count[p] = 0;
  endtask

  // table access through the sequencer
  task automatic table_access(bit write, logic [2:0] table_id, int index, logic [27:0] value, output logic [27:0] data);
    int waited;
    @(negedge clk);
    mem_req.valid = 1'b1;
    mem_req.write = write;
    mem_req.table_id = table_id;
    mem_req.index = 7'(index);
    mem_req.wdata = {228'd0, value};
    while (!mem_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    mem_req = '0;
    waited = 0;
    while (!mem_rsp.valid) begin
      @(negedge clk);
      waited++;
      if (waited > 200) begin
        fail("no table response");
        break;
      end
    end
    data = mem_rsp.rdata[27:0];
    if (mem_rsp.rdata[255:28] != '0) begin
      fail("table read has bits above 27");
    end
  endtask

  task automatic read_histories(string when);
    logic [27:0] data;
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < 64; e++) begin
        table_access(0, 3'(TABLE_HISTORY_A + p), e, 28'd0, data);
        if (data != history[p][e]) begin
          fail($sformatf("%s: history %0d entry %0d is %h, expected %h", when, p, e, data, history[p][e]));
        end
      end
    end
  endtask

  // every cycle: the bench's side of each interface, set up at the falling edge
  bit running = 0;
  int clear_cycles = 0;
  int published_port;

  always @(posedge clk) begin
    if (rst) begin
      clear_cycles = 0;
    end else if (!clear_done) begin
      clear_cycles++;
    end
  end

  always @(negedge clk) begin
    if (!rst && ($isunknown(clear_done) || $isunknown(mem_ready) || $isunknown(mem_rsp.valid) || $isunknown(link_delay)
                 || $isunknown(link_delay_count) || $isunknown(port_events) || $isunknown(core_events))) begin
      fail("control output unknown after reset");
    end
    for (int p = 0; p < PORTS; p++) begin
      if (!rst && ($isunknown(engine_word[p].valid) || (engine_word[p].valid && $isunknown(engine_word[p].word)))) begin
        fail("engine word unknown after reset");
      end
    end

    if (running) begin
      cycle++;
      for (int p = 0; p < PORTS; p++) begin
        // rewriter side
        engine_ready[p] = !stall[p] && $urandom_range(9, 0) < 7;
        if (engine_word[p].valid && engine_ready[p]) begin
          if (word_count[p] == 0) begin
            first_ts[p] = engine_word[p].ts;
            first_add[p] = engine_word[p].add_residence;
            word0_t1[p] = random_time();
            reports[p][report_tail[p] % RING] = '{cycle + 1 + $urandom_range(11, 0), word0_t1[p]};
            report_tail[p]++;
          end
          if (word_count[p] < 16) begin
            words[p][word_count[p]] = engine_word[p].word;
          end
          word_count[p]++;
          if (engine_word[p].word.last) begin
            check_frame(p);
          end
        end

        egress_report[p] = '0;
        if (report_head[p] != report_tail[p] && reports[p][report_head[p] % RING].due <= cycle) begin
          egress_report[p].valid = 1'b1;
          egress_report[p].egress_time = reports[p][report_head[p] % RING].t1;
          report_head[p]++;
        end

        // link partner side
        rx_msg[p] = '0;
        if (injection_head[p] != injection_tail[p] && injections[p][injection_head[p] % RING].due <= cycle && cycle >= injection_hold[p]) begin
          rx_msg[p] = injections[p][injection_head[p] % RING].message;
          injection_head[p]++;
          if (late_pending[p] && rx_msg[p].msg_type == MSG_PDELAY_RESP && rx_msg[p].sequence_id == late_sequence[p]
              && rx_msg[p].requesting_port == {CLOCK_IDENTITY, 16'(p + 1)}) begin
            late_pending[p] = 0;
            late_checked++;
            injection_hold[p] = cycle + LATE_SPACING;
            if (next_sequence[p] != late_sequence[p] + 16'd2) begin
              fail($sformatf("port %0d: the late response to %0d came with %0d requests sent", p, late_sequence[p], next_sequence[p]));
            end
          end
        end
        if (!stall[p] && cycle >= next_request_at[p] && answer_head[p] == answer_tail[p] && injection_head[p] == injection_tail[p]) begin
          partner_request(p, 0);
          next_request_at[p] = cycle + 1500 + $urandom_range(2999, 0);
        end

        // counters
        count_req_tx[p] += int'(port_events[p].pdelay_req_tx);
        count_resp_tx[p] += int'(port_events[p].pdelay_resp_tx);
        count_resp_rx[p] += int'(port_events[p].pdelay_resp_rx);
        if (port_events[p][9:3] != '0) begin
          fail($sformatf("port %0d: unexpected event bits %b", p, port_events[p]));
        end
      end

      if (core_events.sync_paired || core_events.sync_expired || core_events.stats_overflow) begin
        fail("unexpected core event");
      end

      // every published result must be the next one the model expects on some port
      if (core_events.link_delay_update) begin
        updates++;
        published_port = -1;
        for (int p = 0; p < PORTS; p++) begin
          if (expected_head[p] != expected_tail[p] && link_delay[p] == {expected[p][expected_head[p] % RING].mean, 4'd0}
              && link_delay_count[p] == expected[p][expected_head[p] % RING].count) begin
            if (published_port < 0 || link_delay[p] != {confirmed[p].mean, 4'd0} || link_delay_count[p] != confirmed[p].count) begin
              published_port = p;
            end
          end
        end
        if (published_port < 0) begin
          fail($sformatf("link delay update matches no expected result: %h %h %h", link_delay[0], link_delay[1], link_delay[2]));
        end else begin
          confirmed[published_port] = expected[published_port][expected_head[published_port] % RING];
          expected_head[published_port]++;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        if (link_delay[p] != {confirmed[p].mean, 4'd0} || link_delay_count[p] != confirmed[p].count) begin
          if (!core_events.link_delay_update) begin
            // a result shows one cycle before its update pulse
            if (!(expected_head[p] != expected_tail[p] && link_delay[p] == {expected[p][expected_head[p] % RING].mean, 4'd0}
                  && link_delay_count[p] == expected[p][expected_head[p] % RING].count)) begin
              fail($sformatf("port %0d: link delay %h count %0d not expected (next %h count %0d)", p, link_delay[p], link_delay_count[p], {expected[p][expected_head[p] % RING].mean, 4'd0}, expected[p][expected_head[p] % RING].count));
            end
          end
        end
      end
    end
  end

  // the rewriter holds back the engine's frames on one port, as before its first slot reference, while two
  // requests arrive. both are answered, the held request takes up the ticks, and its late response still counts.
  task automatic stall_phase();
    int requests_before;
    int waited;
    wait (cycle >= STALL_FROM);
    waited = 0;
    while (answer_head[STALL_PORT] != answer_tail[STALL_PORT] || injection_head[STALL_PORT] != injection_tail[STALL_PORT]
           || word_count[STALL_PORT] != 0 || dut.g_port[STALL_PORT].sending) begin
      @(negedge clk);
      waited++;
      if (waited > 10_000) begin
        fail($sformatf("port %0d never became idle for the stall", STALL_PORT));
        return;
      end
    end
    stall[STALL_PORT] = 1;
    repeat (500) @(negedge clk);
    partner_request(STALL_PORT, 1);
    repeat (2800) @(negedge clk);
    partner_request(STALL_PORT, 1);
    repeat (STALL_LENGTH - 3300) @(negedge clk);

    // release 200 cycles ahead of an interval tick
    while (dut.prescale != 10'd824) begin
      @(negedge clk);
    end
    requests_before = requests_seen[STALL_PORT];
    late_answer[STALL_PORT] = 1;
    stall[STALL_PORT] = 0;
    while (!dut.interval_fire && cycle < RUN_CYCLES) begin
      @(negedge clk);
    end
    stall_requests = requests_seen[STALL_PORT] - requests_before;
    if (answer_head[STALL_PORT] != answer_tail[STALL_PORT]) begin
      fail($sformatf("port %0d: %0d requests still unanswered after the stall", STALL_PORT, answer_tail[STALL_PORT] - answer_head[STALL_PORT]));
    end
  endtask

  logic [27:0] data;
  int clear_length;

  initial begin
    rst = 1'b1;
    cfg = '0;
    time_now = '0;
    rx_msg = '0;
    engine_ready = '0;
    egress_report = '0;
    mem_req = '0;
    for (int p = 0; p < PORTS; p++) begin
      next_sequence[p] = 16'd0;
      word_count[p] = 0;
      report_head[p] = 0;
      report_tail[p] = 0;
      injection_head[p] = 0;
      injection_tail[p] = 0;
      answer_head[p] = 0;
      answer_tail[p] = 0;
      expected_head[p] = 0;
      expected_tail[p] = 0;
      next_request_at[p] = 3000 + 700 * p;
      stall[p] = 0;
      late_answer[p] = 0;
      late_pending[p] = 0;
      injection_hold[p] = 0;
      history_count[p] = 0;
      history_pointer[p] = 0;
      history_sum[p] = 0;
      confirmed[p] = '{28'd0, 7'd0};
      base_delay[p] = longint'(50 + 400 * p) * 65536;
      for (int e = 0; e < 64; e++) begin
        history[p][e] = 28'd0;
      end
    end

    // the macros start with stale contents
    for (int e = 0; e < 64; e++) begin
      dut.g_history[0].u_history.u_macro.memory[e] = 28'($urandom);
      dut.g_history[1].u_history.u_macro.memory[e] = 28'($urandom);
      dut.g_history[2].u_history.u_macro.memory[e] = 28'($urandom);
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    cfg.clock_identity = CLOCK_IDENTITY;
    cfg.domain_number = DOMAIN;
    cfg.pdelay_interval = 32'd1;
    wait (clear_done);
    @(negedge clk);
    clear_length = clear_cycles;
    if (clear_length != 64) begin
      fail($sformatf("clear took %0d cycles", clear_length));
    end
    read_histories("after clear");
    table_access(0, TABLE_STATS_A, 3, 28'd0, data);

    // traffic
    cfg.pdelay_enable = 3'b111;
    running = 1;
    wait (cycle >= PORT_I_STOP);
    cfg.pdelay_enable = 3'b011;
    stall_phase();
    wait (cycle >= RUN_CYCLES);
    cfg.pdelay_enable = 3'b000;
    wait (cycle >= RUN_CYCLES + 3000);
    read_histories("after traffic");

    // a table write to a counted entry changes the mean; one past the count does not
    table_access(1, TABLE_HISTORY_B, 17, 28'h00A_BCDE, data);
    history_sum[1] += longint'(28'h00A_BCDE) - longint'(history[1][17]);
    history[1][17] = 28'h00A_BCDE;
    expected[1][expected_tail[1] % RING] = '{28'(history_sum[1] / history_count[1]), 7'(history_count[1])};
    expected_tail[1]++;
    expected_updates++;
    table_access(1, TABLE_HISTORY_I, 63, 28'h123_4567, data);
    history[2][63] = 28'h123_4567;
    repeat (100) @(negedge clk);
    read_histories("after table writes");

    // summary
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d: requests %0d, answers %0d, samples kept %0d, dropped %0d, history count %0d, link delay %h",
               p, requests_seen[p], answers_seen[p], samples_kept[p], samples_dropped[p], history_count[p], link_delay[p]);
      if (expected_head[p] != expected_tail[p]) begin
        fail($sformatf("port %0d: %0d results never published", p, expected_tail[p] - expected_head[p]));
      end
      if (count_req_tx[p] != requests_seen[p] || count_resp_tx[p] != answers_seen[p] || count_resp_rx[p] != responses_sent[p]) begin
        fail($sformatf("port %0d: counters %0d %0d %0d, expected %0d %0d %0d", p, count_req_tx[p], count_resp_tx[p], count_resp_rx[p],
                       requests_seen[p], answers_seen[p], responses_sent[p]));
      end
      if (answer_head[p] != answer_tail[p]) begin
        fail($sformatf("port %0d: %0d requests never answered", p, answer_tail[p] - answer_head[p]));
      end
    end
    $display("bad partner cases: %p, second requests %0d, third requests %0d", bad_cases, second_requests, third_requests);
    if (second_requests == 0 || third_requests == 0 || late_checked != 1 || stall_requests != 1) begin
      fail($sformatf("cases not exercised: second %0d, third %0d, late response %0d, stall requests %0d",
                     second_requests, third_requests, late_checked, stall_requests));
    end
    if (updates != expected_updates) begin
      fail($sformatf("%0d updates, expected %0d", updates, expected_updates));
    end
    if (history_count[0] != 64 || history_count[2] >= 64 || history_count[2] == 0) begin
      fail("the run did not fill port A and part of port I");
    end

    // a second reset clears everything again
    running = 0;
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    wait (clear_done);
    @(negedge clk);
    if (clear_cycles != 64 || link_delay != '0 || link_delay_count != '0) begin
      fail("second reset did not clear");
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < 64; e++) begin
        history[p][e] = 28'd0;
      end
    end
    read_histories("after second clear");

    if (errors == 0) begin
      $display("PASS atoll_pdelay_tb");
    end else begin
      $display("FAIL atoll_pdelay_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
