`timescale 1ns/1ps

module atoll_sync_track_tb;
  import atoll_pkg::*;

  localparam logic [79:0] IDENTITY_BASE = 80'h0080_C2FF_FE12_3400_0001;

  logic clk = 1'b0;
  logic rst = 1'b1;
  cfg_t cfg;
  local_time_t time_now;
  sync_query_t [1:0] sync_query;
  sync_verdict_t [1:0] sync_verdict;
  ptp_rx_msg_t [1:0] rx_msg;
  logic [1:0][31:0] link_delay;
  mem_req_t mem_req;
  logic mem_ready;
  mem_rsp_t mem_rsp;
  logic clear_done;
  core_events_t core_events;

  always #0.5 clk = ~clk;

  atoll_sync_track dut (
    .clk(clk),
    .rst(rst),
    .cfg(cfg),
    .time_now(time_now),
    .sync_query(sync_query),
    .sync_verdict(sync_verdict),
    .rx_msg(rx_msg),
    .link_delay(link_delay),
    .mem_req(mem_req),
    .mem_ready(mem_ready),
    .mem_rsp(mem_rsp),
    .clear_done(clear_done),
    .core_events(core_events)
  );

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // identities: masters 0..63 share one statistics hash, master 64 too, master 65 does not;
  // masters 66..70 share one pending index at any sequence id, each with its own tag
  function automatic logic [79:0] identity(input int master);
    logic [79:0] value;
    value = IDENTITY_BASE;
    if (master < 64) begin
      value[5:0] = 6'(master);
      value[11:6] = 6'(master);
    end else if (master == 64) begin
      value[12] = ~value[12];
      value[18] = ~value[18];
    end else if (master == 65) begin
      value[12] = ~value[12];
      value[40] = ~value[40];
      value[41] = ~value[41];
    end else begin
      value[50] = ~value[50];
      if (master > 66) begin
        value[master - 37] = ~value[master - 37];
        value[master - 30] = ~value[master - 30];
      end
    end
    return value;
  endfunction

  // pending entry key as the tracker forms it
  function automatic logic [31:0] model_tag(input logic [79:0] value);
    logic [31:0] crc;
    crc = '0;
    for (int i = 79; i >= 0; i--) begin
      crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ value[i]) ? 32'h04C1_1DB7 : 32'h0);
    end
    return crc;
  endfunction

  function automatic logic [6:0] model_index(input logic [79:0] value, input logic [15:0] sequence_id);
    logic [95:0] key;
    logic [6:0] result;
    key = {value, 9'd0, sequence_id[6:0]};
    result = '0;
    for (int i = 0; i < 96; i++) result[i % 7] ^= key[i];
    return result;
  endfunction

  function automatic logic [5:0] fold(input logic [79:0] value);
    logic [5:0] result;
    result = '0;
    for (int i = 0; i < 80; i++) result[i % 6] ^= value[i];
    return result;
  endfunction

  // pairing reference model
  int pending_port [logic [95:0]];
  longint pending_cycle [logic [95:0]];
  int expect_duplicate [2][$];
  longint expect_cycle [2][$];
  int expiry_units = 10986;
  int worst_latency = 0;
  int worst_burst_latency = 0;
  int verdicts = 0;
  int expect_paired = 0;
  int expect_expired = 0;
  int expect_overflow = 0;
  int seen_paired = 0;
  int seen_expired = 0;
  int seen_overflow = 0;
  bit model_pairing = 1'b1;
  bit forced_selected = 1'b0;

  int pending_units [logic [95:0]];
  bit forced_no_insert = 1'b0;
  bit verdict_free = 1'b0;
  bit latency_free = 1'b0;
  int free_duplicates = 0;
  bit expiry_uncertain = 1'b0;

  // 0 alive, 1 expired and scrubbed, 2 too close to call
  function automatic int expiry_state(input logic [95:0] key);
    longint age;
    age = cycle - pending_cycle[key];
    if (age < longint'(pending_units[key]) * 1024 - 8) return 0;
    if (age > longint'(pending_units[key] + 1) * 1024 + 1500) return 1;
    return 2;
  endfunction

  function automatic void model_expire();
    logic [95:0] keys [$];
    foreach (pending_port[key]) keys.push_back(key);
    expiry_uncertain = 1'b0;
    foreach (keys[index]) begin
      case (expiry_state(keys[index]))
        1: begin
          pending_port.delete(keys[index]);
          pending_cycle.delete(keys[index]);
          pending_units.delete(keys[index]);
          expect_expired++;
        end
        2: expiry_uncertain = 1'b1;
        default: ;
      endcase
    end
  endfunction

  // an insert finds its group of four entries full; entries that may or may not be scrubbed by now must not decide it
  function automatic bit group_full(input int port, input logic [6:0] index);
    int certain;
    int uncertain;
    certain = 0;
    uncertain = 0;
    foreach (pending_port[key]) begin
      if (pending_port[key] == port && model_index(key[95:16], key[15:0]) >> 2 == index >> 2) begin
        case (expiry_state(key))
          0: certain++;
          2: uncertain++;
          default: ;
        endcase
      end
    end
    if (certain < 4 && certain + uncertain >= 4) fail("test inserts into a full group inside the expiry uncertainty");
    return certain >= 4;
  endfunction

  function automatic void model_query(input int port, input int master, input int sequence_id);
    logic [95:0] key;
    int duplicate;
    key = {identity(master), 16'(sequence_id)};
    duplicate = 0;
    if (pending_port.exists(key)) begin
      case (expiry_state(key))
        1: begin
          pending_port.delete(key);
          pending_cycle.delete(key);
          pending_units.delete(key);
          expect_expired++;
        end
        2: fail("test places a partner inside the expiry uncertainty");
        default: ;
      endcase
    end
    if (model_pairing && !forced_selected && pending_port.exists(key) && pending_port[key] != port) begin
      duplicate = 1;
      pending_port.delete(key);
      pending_cycle.delete(key);
      pending_units.delete(key);
      expect_paired++;
    end else if (model_pairing && !forced_no_insert) begin
      if (pending_port.exists(key)) fail("test repeats a pending copy on its own port");
      if (group_full(port, model_index(identity(master), 16'(sequence_id)))) begin
        expect_overflow++;
      end else begin
        pending_port[key] = port;
        pending_cycle[key] = cycle;
        pending_units[key] = expiry_units;
      end
    end
    expect_duplicate[port].push_back(verdict_free ? 2 : duplicate);
    expect_cycle[port].push_back(latency_free ? cycle - 1000000 : cycle);
  endfunction

  // queries are driven after the falling edge and held for one cycle
  task automatic query(input int port, input int master, input int sequence_id);
    @(negedge clk);
    sync_query[port].valid = 1'b1;
    sync_query[port].source_port = identity(master);
    sync_query[port].sequence_id = 16'(sequence_id);
    model_query(port, master, sequence_id);
    @(negedge clk);
    sync_query[port].valid = 1'b0;
  endtask

  task automatic query_both(input int master, input int sequence_id);
    @(negedge clk);
    for (int port = 0; port < 2; port++) begin
      sync_query[port].valid = 1'b1;
      sync_query[port].source_port = identity(master);
      sync_query[port].sequence_id = 16'(sequence_id);
      model_query(port, master, sequence_id);
    end
    @(negedge clk);
    sync_query[0].valid = 1'b0;
    sync_query[1].valid = 1'b0;
  endtask

  // two queries, the second port one cycle after the first
  task automatic query_staggered(input int first_port, input int master, input int sequence_id);
    @(negedge clk);
    sync_query[first_port].valid = 1'b1;
    sync_query[first_port].source_port = identity(master);
    sync_query[first_port].sequence_id = 16'(sequence_id);
    model_query(first_port, master, sequence_id);
    @(negedge clk);
    sync_query[first_port].valid = 1'b0;
    sync_query[1 - first_port].valid = 1'b1;
    sync_query[1 - first_port].source_port = identity(master);
    sync_query[1 - first_port].sequence_id = 16'(sequence_id);
    model_query(1 - first_port, master, sequence_id);
    @(negedge clk);
    sync_query[1 - first_port].valid = 1'b0;
  endtask

  // queries on every cycle whose index is a multiple of the port's period, each from its own master
  task automatic burst(input int period_a, input int period_b, input int cycles, input int first_master, input int sequence_id);
    int next_master;
    next_master = first_master;
    for (int index = 0; index < cycles; index++) begin
      @(negedge clk);
      for (int port = 0; port < 2; port++) begin
        sync_query[port].valid = 1'b0;
        if (index % (port == 0 ? period_a : period_b) == 0) begin
          sync_query[port].valid = 1'b1;
          sync_query[port].source_port = identity(next_master);
          sync_query[port].sequence_id = 16'(sequence_id + port);
          model_query(port, next_master, sequence_id + port);
          next_master++;
        end
      end
    end
    @(negedge clk);
    sync_query[0].valid = 1'b0;
    sync_query[1].valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // verdict and event monitor
  always @(negedge clk) begin
    if (!rst) begin
      if ($isunknown(sync_verdict) || $isunknown(core_events) || $isunknown(mem_ready) || $isunknown(mem_rsp.valid) || $isunknown(clear_done)) fail("unknown output");
      if (mem_rsp.valid && $isunknown(mem_rsp.rdata)) fail("unknown read data");
      for (int port = 0; port < 2; port++) begin
        if (sync_verdict[port].valid) begin
          verdicts++;
          if (expect_duplicate[port].size() == 0) begin
            fail($sformatf("port %0d verdict without a query", port));
          end else begin
            int duplicate;
            longint latency;
            duplicate = expect_duplicate[port].pop_front();
            latency = cycle - expect_cycle[port].pop_front();
            if (latency > 5 && latency < 100000) fail($sformatf("port %0d verdict after %0d cycles", port, latency));
            if (latency < 100000 && int'(latency) > worst_latency) worst_latency = int'(latency);
            if (latency >= 100000 && int'(latency - 1000000) > worst_burst_latency) worst_burst_latency = int'(latency - 1000000);
            if (sync_verdict[port].selected == sync_verdict[port].duplicate) fail("verdict not exactly one of selected and duplicate");
            if (duplicate == 2) begin
              if (sync_verdict[port].duplicate) free_duplicates++;
            end else if (sync_verdict[port].duplicate != duplicate[0]) fail($sformatf("port %0d verdict duplicate=%0d, expected %0d", port, sync_verdict[port].duplicate, duplicate));
          end
        end
      end
      if (core_events.sync_paired) seen_paired++;
      if (core_events.sync_expired) seen_expired++;
      if (core_events.stats_overflow) seen_overflow++;
      if (core_events.link_delay_update) fail("link_delay_update raised");
    end
  end

  task automatic check_events(input string name);
    idle(40);
    model_expire();
    if (seen_paired != expect_paired) fail($sformatf("%s: %0d pairs seen, %0d expected", name, seen_paired, expect_paired));
    if (!expiry_uncertain && seen_expired != expect_expired) fail($sformatf("%s: %0d expiries seen, %0d expected", name, seen_expired, expect_expired));
    if (seen_overflow != expect_overflow) fail($sformatf("%s: %0d overflows seen, %0d expected", name, seen_overflow, expect_overflow));
    for (int port = 0; port < 2; port++) begin
      if (expect_duplicate[port].size() != 0) fail($sformatf("%s: port %0d has %0d queries without a verdict", name, port, expect_duplicate[port].size()));
    end
    $display("%s: %0d errors so far, worst verdict latency %0d, expiries %0s", name, errors, worst_latency, expiry_uncertain ? "not checked" : "checked");
  endtask

  // every live entry of a pending table belongs to a copy that the model holds, in the group of its index
  task automatic check_pending(input int port, input string name);
    logic [255:0] entry;
    int live;
    int expected;
    live = 0;
    expected = 0;
    foreach (pending_port[key]) begin
      if (pending_port[key] == port) expected++;
    end
    for (int index = 0; index < 128; index++) begin
      table_access(1'b0, port == 0 ? TABLE_PENDING_A : TABLE_PENDING_B, index, '0, entry);
      if (entry[63]) begin
        int owners;
        owners = 0;
        live++;
        foreach (pending_port[key]) begin
          if (pending_port[key] == port && model_tag(key[95:16]) == entry[47:16] && key[15:0] == entry[15:0]) begin
            owners++;
            if (model_index(key[95:16], key[15:0]) >> 2 != 7'(index) >> 2) fail($sformatf("%s: entry %0d outside the group of its index", name, index));
          end
        end
        if (owners != 1) fail($sformatf("%s: entry %0d (%h) matches %0d pending copies", name, index, entry[63:0], owners));
      end
    end
    if (live != expected) fail($sformatf("%s: %0d live entries, %0d copies pending", name, live, expected));
    $display("%s: %0d live entries in pending table %0d", name, live, port);
  endtask

  // indirect table access through the sequencer
  task automatic table_access(input bit write, input logic [2:0] table_id, input int index, input logic [255:0] wdata, output logic [255:0] rdata);
    int wait_cycles;
    @(negedge clk);
    mem_req.valid = 1'b1;
    mem_req.write = write;
    mem_req.table_id = table_id;
    mem_req.index = 7'(index);
    mem_req.wdata = wdata;
    #0.1;
    wait_cycles = 0;
    while (!mem_ready) begin
      @(negedge clk);
      #0.1;
      wait_cycles++;
      if (wait_cycles > 2000) begin
        fail("mem_ready never rose");
        break;
      end
    end
    @(negedge clk);
    mem_req.valid = 1'b0;
    wait_cycles = 0;
    while (!mem_rsp.valid) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 2000) begin
        fail("no table response");
        break;
      end
    end
    rdata = mem_rsp.rdata;
  endtask

  // statistics reference model
  typedef struct {
    longint count;
    longint sum;
    logic [63:0] square_sum;
    int minimum;
    int maximum;
  } stats_model_t;

  stats_model_t stats_model [2][logic [79:0]];

  function automatic logic signed [31:0] expected_offset(input ptp_rx_msg_t message, input logic [31:0] delay);
    logic signed [127:0] seconds;
    logic signed [127:0] fixed;
    logic signed [127:0] whole;
    seconds = $signed({80'd0, message.ingress_time.sec}) - $signed({80'd0, message.body_timestamp[79:32]});
    if (seconds > 3) return 32'sh7FFF_FFFF;
    if (seconds < -3) return 32'sh8000_0000;
    fixed = seconds * 128'sd1000000000 * 128'sd65536;
    fixed += ($signed({98'd0, message.ingress_time.ns}) - $signed({96'd0, message.body_timestamp[31:0]})) * 128'sd65536;
    fixed += $signed({112'd0, message.ingress_time.frac[31:16]});
    fixed -= $signed({{64{message.correction[63]}}, message.correction});
    fixed -= $signed({96'd0, delay});
    whole = (fixed + 128'sd32768) >>> 16;
    if (whole > 128'sd2147483647) return 32'sh7FFF_FFFF;
    if (whole < -128'sd2147483648) return 32'sh8000_0000;
    return whole[31:0];
  endfunction

  function automatic int short_offset(input logic signed [31:0] offset);
    if (offset > 32'sd8388607) return 8388607;
    if (offset < -32'sd8388608) return -8388608;
    return int'(offset);
  endfunction

  function automatic void model_stats(input int path, input logic [79:0] source, input logic signed [31:0] offset);
    stats_model_t entry;
    logic [64:0] square;
    logic [64:0] total;
    longint magnitude;
    magnitude = offset < 0 ? -longint'(offset) : longint'(offset);
    square = 65'(magnitude) * 65'(magnitude);
    if (stats_model[path].exists(source)) begin
      entry = stats_model[path][source];
      if (entry.count < 32767) begin
        entry.count++;
        entry.sum += longint'(offset);
        total = {1'b0, entry.square_sum} + square;
        entry.square_sum = total[64] ? '1 : total[63:0];
      end
      if (short_offset(offset) < entry.minimum) entry.minimum = short_offset(offset);
      if (short_offset(offset) > entry.maximum) entry.maximum = short_offset(offset);
    end else begin
      entry.count = 1;
      entry.sum = longint'(offset);
      entry.square_sum = square[63:0];
      entry.minimum = short_offset(offset);
      entry.maximum = short_offset(offset);
    end
    stats_model[path][source] = entry;
  endfunction

  // a Sync report at the frame's end; the model counts it when counted is set
  task automatic report_sync(input int path, input int master, input logic [47:0] ingress_sec, input logic [29:0] ingress_ns,
                             input logic [31:0] ingress_frac, input logic [47:0] origin_sec, input logic [31:0] origin_ns,
                             input logic [63:0] correction, input bit counted);
    ptp_rx_msg_t message;
    message = '0;
    message.valid = 1'b1;
    message.msg_type = MSG_SYNC;
    message.source_port = identity(master);
    message.ingress_time.sec = ingress_sec;
    message.ingress_time.ns = ingress_ns;
    message.ingress_time.frac = ingress_frac;
    message.body_timestamp = {origin_sec, origin_ns};
    message.correction = correction;
    @(negedge clk);
    rx_msg[path] = message;
    if (counted) model_stats(path, identity(master), expected_offset(message, link_delay[path]));
    @(negedge clk);
    rx_msg[path] = '0;
  endtask

  task automatic random_sync(input int path, input int master, input bit counted);
    logic [47:0] origin_sec;
    logic [31:0] origin_ns;
    logic [47:0] ingress_sec;
    logic [29:0] ingress_ns;
    longint spread;
    longint ns_total;
    origin_sec = 48'd1700000000 + 48'($urandom_range(0, 1000));
    origin_ns = 32'($urandom_range(0, 999999999));
    case ($urandom_range(0, 9))
      0: spread = longint'($urandom_range(0, 2000000000)) * 2;
      1: spread = -longint'($urandom_range(0, 2000000000)) * 2;
      2: spread = longint'($urandom_range(0, 20000000));
      3: spread = -longint'($urandom_range(0, 20000000));
      default: spread = longint'($urandom_range(0, 4000)) - 2000;
    endcase
    ns_total = longint'(origin_ns) + spread + 5000;
    ingress_sec = origin_sec;
    while (ns_total < 0) begin
      ns_total += 1000000000;
      ingress_sec--;
    end
    while (ns_total >= 1000000000) begin
      ns_total -= 1000000000;
      ingress_sec++;
    end
    ingress_ns = 30'(ns_total);
    report_sync(path, master, ingress_sec, ingress_ns, $urandom, origin_sec, origin_ns,
                64'($urandom_range(0, 300000)) << 16 | 64'($urandom_range(0, 65535)), counted);
  endtask

  // read one path's whole table and hold it against the model
  task automatic check_stats(input string name, input int path);
    logic [255:0] data;
    int found;
    bit seen [logic [79:0]];
    found = 0;
    for (int index = 0; index < 64; index++) begin
      table_access(1'b0, 3'(path), index, '0, data);
      if (data[80]) begin
        logic [79:0] source;
        stats_model_t entry;
        source = data[79:0];
        found++;
        if (!stats_model[path].exists(source)) begin
          fail($sformatf("%s: path %0d entry %0d holds an unknown master %h", name, path, index, source));
        end else if (seen.exists(source)) begin
          fail($sformatf("%s: path %0d master %h in two entries", name, path, source));
        end else begin
          seen[source] = 1'b1;
          entry = stats_model[path][source];
          if (longint'(data[95:81]) != entry.count) fail($sformatf("%s: path %0d entry %0d count %0d, expected %0d", name, path, index, data[95:81], entry.count));
          if ($signed(data[143:96]) != 48'(entry.sum)) fail($sformatf("%s: path %0d entry %0d sum %0d, expected %0d", name, path, index, $signed(data[143:96]), entry.sum));
          if (data[207:144] != entry.square_sum) fail($sformatf("%s: path %0d entry %0d square sum %h, expected %h", name, path, index, data[207:144], entry.square_sum));
          if ($signed(data[231:208]) != 24'(entry.minimum)) fail($sformatf("%s: path %0d entry %0d minimum %0d, expected %0d", name, path, index, $signed(data[231:208]), entry.minimum));
          if ($signed(data[255:232]) != 24'(entry.maximum)) fail($sformatf("%s: path %0d entry %0d maximum %0d, expected %0d", name, path, index, $signed(data[255:232]), entry.maximum));
        end
      end
    end
    if (found != stats_model[path].num()) fail($sformatf("%s: path %0d holds %0d masters, expected %0d", name, path, found, stats_model[path].num()));
    $display("%s: path %0d holds %0d masters", name, path, found);
  endtask

  logic [255:0] data;
  logic [255:0] previous;
  int slot;
  int outcome_after;
  int outcome_before;
  int torn;
  longint release_cycle;
  longint death_cycle;
  int expired_before;
  int overflow_before;
  int expected_before;
  event statistics_start;
  event pairing_start;

  task automatic late_pairs();
    // partners 7.5 ticks apart with an expiry of 8, staggered across the tick phase
    fork
      begin
        query(0, 30, 2500);
        idle(7680);
        query(1, 30, 2500);
      end
      begin
        idle(3072);
        query(0, 31, 2501);
        idle(7680);
        query(1, 31, 2501);
      end
      begin
        idle(6144);
        query(0, 32, 2502);
        idle(7680);
        query(1, 32, 2502);
      end
    join
    check_events("pairs late in the expiry time");
  endtask

  task automatic index_tests();
    // masters whose keys share the index but not the tag are not partners, also when they come together
    if (model_index(identity(66), 16'd5100) != model_index(identity(67), 16'd5100) || model_tag(identity(66)) == model_tag(identity(67))) fail("masters 66 and 67 do not share the index alone");
    query(0, 66, 5100);
    idle(10);
    query(1, 67, 5100);
    idle(10);
    @(negedge clk);
    sync_query[0].valid = 1'b1;
    sync_query[0].source_port = identity(68);
    sync_query[0].sequence_id = 16'd5101;
    model_query(0, 68, 5101);
    sync_query[1].valid = 1'b1;
    sync_query[1].source_port = identity(69);
    sync_query[1].sequence_id = 16'd5101;
    model_query(1, 69, 5101);
    @(negedge clk);
    sync_query[0].valid = 1'b0;
    sync_query[1].valid = 1'b0;
    idle(10);
    query(1, 66, 5100);
    idle(10);
    query(0, 67, 5100);
    idle(10);
    query_staggered(1, 68, 5101);
    idle(10);
    query_staggered(0, 69, 5101);
    idle(10);
    check_events("index shared, tags differ");

    // five copies for one group: the fifth finds it full, is counted and answered as a first copy
    overflow_before = expect_overflow;
    for (int master = 66; master < 71; master++) begin
      query(0, master, 5200);
      idle(20);
    end
    if (expect_overflow != overflow_before + 1) fail("the fifth copy did not find its group full");
    check_pending(0, "probe bound exhausted");
    query(1, 70, 5200);
    idle(20);
    for (int master = 69; master > 65; master--) begin
      query(1, master, 5200);
      idle(20);
    end
    query(0, 70, 5200);
    idle(20);
    check_events("probe bound exhausted");
  endtask

  task automatic close_tests();
    // a partner whose lookup waits behind an older one on the other port while the first copy
    // leaves the write queue for the table
    for (int master = 66; master < 70; master++) begin
      query(0, master, 5300);
      idle(6);
    end
    if (model_index(identity(40), 16'd5301) >> 2 == model_index(identity(66), 16'd5300) >> 2) fail("test places the first copy in the full group");
    @(negedge clk);
    sync_query[1].valid = 1'b1;
    sync_query[1].source_port = identity(40);
    sync_query[1].sequence_id = 16'd5301;
    model_query(1, 40, 5301);
    @(negedge clk);
    sync_query[1].source_port = identity(70);
    sync_query[1].sequence_id = 16'd5300;
    model_query(1, 70, 5300);
    @(negedge clk);
    sync_query[1].valid = 1'b0;
    sync_query[0].valid = 1'b1;
    sync_query[0].source_port = identity(40);
    sync_query[0].sequence_id = 16'd5301;
    model_query(0, 40, 5301);
    @(negedge clk);
    sync_query[0].valid = 1'b0;
    idle(10);
    for (int master = 66; master < 71; master++) begin
      query(master == 70 ? 0 : 1, master, 5300);
      idle(6);
    end
    check_events("partner behind an older lookup");

    // inserts into one group in consecutive cycles, each seeing the one before
    for (int master = 66; master < 70; master++) begin
      @(negedge clk);
      sync_query[0].valid = 1'b1;
      sync_query[0].source_port = identity(master);
      sync_query[0].sequence_id = 16'd5500;
      model_query(0, master, 5500);
    end
    @(negedge clk);
    sync_query[0].valid = 1'b0;
    idle(10);
    check_pending(0, "inserts in consecutive cycles");

    // an insert into a full group in the cycle after a pairing frees one of its entries
    query(1, 67, 5500);
    idle(2);
    query(0, 70, 5500);
    idle(10);
    check_pending(0, "insert after a free");
    for (int master = 66; master < 71; master++) begin
      if (master != 67) begin
        query(1, master, 5500);
        idle(10);
      end
    end
    check_events("inserts close together");
  endtask

  task automatic scrub_test();
    // a live entry written through the table over an expired one, in any phase of the scrub;
    // the scrub may free some of the expired entries first, and those count as expiries
    idle(20000);
    model_expire();
    expected_before = expect_expired;
    expired_before = seen_expired;
    torn = 0;
    for (int trial = 0; trial < 3000; trial++) begin
      logic [255:0] stale;
      logic [255:0] fresh;
      stale = '0;
      stale[63] = 1'b1;
      stale[62:48] = 15'((cycle - release_cycle) / 1024 - 20);
      stale[15:0] = 16'hDEAD;
      fresh = stale;
      fresh[62:48] = 15'((cycle - release_cycle) / 1024 + 100);
      table_access(1'b1, TABLE_PENDING_A, 5, stale, data);
      table_access(1'b1, TABLE_PENDING_A, 5, fresh, data);
      table_access(1'b0, TABLE_PENDING_A, 5, '0, data);
      if (data[63:0] != fresh[63:0]) torn++;
    end
    table_access(1'b1, TABLE_PENDING_A, 5, '0, data);

    // the same write aimed at the cycle in which the scrub finds the expired entry; the
    // handshake samples mem_ready after the falling edge, as the tracker takes it at the next rising edge
    begin
      logic [255:0] stale;
      logic [255:0] fresh;
      stale = '0;
      stale[63] = 1'b1;
      stale[62:48] = 15'((cycle - release_cycle) / 1024 - 20);
      stale[15:0] = 16'hDEAD;
      fresh = stale;
      fresh[62:48] = 15'((cycle - release_cycle) / 1024 + 100);
      table_access(1'b1, TABLE_PENDING_A, 5, stale, data);
      do @(negedge clk); while (!(dut.scrub_check && dut.scrub_pointer == 8'd10));
      mem_req.valid = 1'b1;
      mem_req.write = 1'b1;
      mem_req.table_id = TABLE_PENDING_A;
      mem_req.index = 7'd5;
      mem_req.wdata = fresh;
      #0.1;
      while (!mem_ready) begin
        @(negedge clk);
        #0.1;
      end
      @(negedge clk);
      mem_req.valid = 1'b0;
      while (!mem_rsp.valid) @(negedge clk);
      idle(10);
      table_access(1'b0, TABLE_PENDING_A, 5, '0, data);
      if (data[63:0] != fresh[63:0]) torn++;
      table_access(1'b1, TABLE_PENDING_A, 5, '0, data);
    end
    if (torn != 0) fail($sformatf("%0d live entries written over an expired one were lost", torn));
    idle(40);
    model_expire();
    expect_expired += seen_expired - expired_before - (expect_expired - expected_before);
    $display("writes over expired entries: %0d expiries on the way", seen_expired - expired_before);
    check_events("writes over expired entries");
  endtask

  initial begin
    cfg = '0;
    cfg.sync_enable = 1'b1;
    cfg.sync_expiry = 32'd8;
    expiry_units = 8;
    time_now = '0;
    sync_query = '0;
    rx_msg = '0;
    link_delay[0] = 32'h0003_2000;
    link_delay[1] = 32'h0001_8000;
    mem_req = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    release_cycle = cycle;

    // clear after reset; a query during the clear is answered as a first copy
    if (mem_ready) fail("mem_ready before the clear");
    model_pairing = 1'b0;
    query(1, 3, 1);
    model_pairing = 1'b1;
    repeat (124) @(negedge clk);
    if (clear_done) fail("clear_done before 128 cycles");
    repeat (8) @(negedge clk);
    if (!clear_done) fail("clear_done missing after the clear");
    table_access(1'b0, TABLE_PENDING_A, 127, '0, data);
    if (data != '0) fail("pending A not cleared");
    table_access(1'b0, TABLE_STATS_B, 63, '0, data);
    if (data != '0) fail("statistics B not cleared");
    check_events("clear");
    for (int master = 0; master < 71; master++) begin
      for (int other = 0; other < master; other++) begin
        if (model_tag(identity(master)) == model_tag(identity(other))) fail($sformatf("masters %0d and %0d share a tag", master, other));
      end
    end

    // pairs in both orders, together and in neighbouring cycles
    for (int round = 0; round < 8; round++) begin
      query(0, round, 100 + round);
      idle(round);
      query(1, round, 100 + round);
      idle(6);
      query(1, round + 8, 200 + round);
      idle(7 - round);
      query(0, round + 8, 200 + round);
      idle(6);
      query_both(round + 16, 300 + round);
      idle(6);
      query_staggered(round % 2, round + 24, 400 + round);
      idle(6);
    end
    query(0, 40, 7);
    idle(10);
    query(1, 40, 7);
    idle(10);
    query(1, 41, 9);
    idle(10);
    check_events("pairs");

    // partners in later ways of a group, some while the first copy is still in the write queue
    for (int master = 67; master < 71; master++) begin
      query(0, master, 600);
      idle(6);
      query(1, master, 700);
      idle(6);
    end
    for (int master = 67; master < 71; master++) begin
      query_both(master, 602);
      idle(6);
      query_staggered(master % 2, master, 604);
      idle(6);
      query(1, master, 606);
      idle(1);
      query(0, master, 606);
      idle(6);
    end
    for (int master = 70; master > 66; master--) begin
      query(1, master, 600);
      idle(6);
      query(0, master, 700);
      idle(6);
    end
    check_events("later ways of a group");
    -> pairing_start;
  end

  initial begin
    @(pairing_start);

    close_tests();

    // 64 masters with two Syncs each fill table A, so the copy of a 65th master overflows;
    // the partners then come at the pace of one Sync per port every 22 cycles
    for (int master = 0; master < 64; master++) begin
      query(0, master, 1000);
      idle(2);
    end
    for (int master = 0; master < 64; master++) begin
      query(0, master, 1002);
      idle(2);
    end
    check_pending(0, "64 masters pending");
    overflow_before = expect_overflow;
    query(0, 64, 1000);
    idle(6);
    query(1, 64, 1000);
    idle(6);
    if (expect_overflow != overflow_before + 1) fail("the copy of a 65th master did not find its group full");
    for (int master = 63; master >= 0; master--) begin
      query(1, master, 1002);
      idle(20);
      query(1, master, 1000);
      idle(20);
    end
    check_pending(0, "64 masters paired");
    check_pending(1, "64 masters paired");
    check_events("64 masters pending");

    index_tests();

    // 64 Syncs of one master pending together, with sequence ids (k << 7) ^ k that a fold of
    // all 16 bits would send to one group
    overflow_before = expect_overflow;
    for (int k = 0; k < 64; k++) begin
      query(0, 65, (k << 7) ^ k);
      idle(2);
    end
    if (expect_overflow != overflow_before) fail("Syncs of one master crowd one group");
    check_pending(0, "64 Syncs of one master pending");
    for (int k = 0; k < 64; k++) begin
      query(1, 65, (k << 7) ^ k);
      idle(6);
    end
    check_pending(0, "64 Syncs of one master paired");
    check_events("64 Syncs of one master");

    // back-to-back queries on both ports, three cycles apart
    for (int master = 0; master < 32; master++) begin
      query_both(master, 2000 + master);
      idle(1);
      query(1, master + 32, 2100);
      query(0, master + 32, 2100);
    end
    check_events("dense queries");

    late_pairs();

    // bursts faster than the receive paths deliver: the verdicts may come late but must be right
    latency_free = 1'b1;
    burst(2, 2, 8, 0, 1100);
    idle(20);
    burst(1, 4, 4, 8, 1100);
    idle(20);
    burst(4, 1, 4, 13, 1100);
    idle(20);
    burst(1, 1, 3, 18, 1100);
    idle(20);
    burst(2, 2, 9, 24, 1100);
    idle(20);
    latency_free = 1'b0;
    burst(3, 3, 24, 40, 1100);
    idle(20);
    for (int master = 0; master < 56; master++) begin
      query(1, master, 1100);
      idle(3);
      query(0, master, 1101);
      idle(3);
    end

    // queries on one port in consecutive cycles, each partner in the second probe position
    for (int master = 60; master < 64; master++) begin
      query(1, master, 1200);
      idle(3);
      query(1, master, 1202);
      idle(3);
    end
    latency_free = 1'b1;
    for (int master = 60; master < 64; master++) begin
      @(negedge clk);
      sync_query[0].valid = 1'b1;
      sync_query[0].source_port = identity(master);
      sync_query[0].sequence_id = 16'd1202;
      model_query(0, master, 1202);
    end
    @(negedge clk);
    sync_query[0].valid = 1'b0;
    latency_free = 1'b0;
    idle(20);
    for (int master = 60; master < 64; master++) begin
      query(0, master, 1200);
      idle(3);
    end
    check_events("bursts");
    $display("bursts: worst verdict latency %0d inside the bursts", worst_burst_latency);

    // expiry of a lone copy, then the late partner is a first copy
    cfg.sync_expiry = 32'd2;
    idle(4);
    expiry_units = 2;
    query(0, 5, 3000);
    idle(1000);
    query(1, 5, 3000);
    idle(10);
    query(0, 8, 3200);
    idle(2 * 1024 - 24);
    query(1, 8, 3200);
    idle(10);
    query(1, 6, 3001);
    idle(5000);
    query(0, 6, 3001);
    idle(10);
    check_events("expiry");
    idle(5000);
    check_events("expiry of the late copy");

    // a partner just past the deadline, before the scrub has freed the entry
    query(0, 7, 3100);
    death_cycle = release_cycle + ((cycle + 2 - release_cycle) / 1024 + 3) * 1024;
    pending_port.delete({identity(7), 16'd3100});
    pending_cycle.delete({identity(7), 16'd3100});
    pending_units.delete({identity(7), 16'd3100});
    while (cycle < death_cycle - 1) @(negedge clk);
    expired_before = seen_expired;
    forced_selected = 1'b1;
    query(1, 7, 3100);
    forced_selected = 1'b0;
    if (seen_expired != expired_before) fail("the scrub freed the entry first, so the lookup's deadline check went untested");
    pending_port[{identity(7), 16'd3100}] = 1;
    pending_cycle[{identity(7), 16'd3100}] = cycle;
    pending_units[{identity(7), 16'd3100}] = expiry_units;
    expect_expired += 1;
    idle(5000);
    check_events("partner just past the deadline");
    cfg.sync_expiry = 32'd8;
    expiry_units = 8;
    idle(4);
    -> statistics_start;
  end

  // the sequence goes on in a second process, which keeps each one within the simulator's limits
  initial begin
    @(statistics_start);

    // clears aimed at every cycle of an update, on a master with its own hash
    random_sync(0, 65, 1'b1);
    idle(40);
    slot = int'(fold(identity(65)));
    outcome_after = 0;
    outcome_before = 0;
    for (int delay = 0; delay < 28; delay++) begin
      table_access(1'b0, TABLE_STATS_A, slot, '0, previous);
      fork
        random_sync(0, 65, 1'b1);
        begin
          idle(delay);
          table_access(1'b1, TABLE_STATS_A, slot, '0, data);
        end
      join
      idle(40);
      table_access(1'b0, TABLE_STATS_A, slot, '0, data);
      if (data == '0) begin
        outcome_after++;
        stats_model[0].delete(identity(65));
      end else if (data[80] && data[95:81] == 15'd1) begin
        outcome_before++;
        stats_model[0].delete(identity(65));
        stats_model[0][identity(65)] = '{count: 1, sum: longint'($signed(data[143:96])), square_sum: data[207:144],
                                         minimum: int'($signed(data[231:208])), maximum: int'($signed(data[255:232]))};
      end else begin
        fail($sformatf("clear %0d cycles into an update was lost, count %0d", delay, data[95:81]));
      end
      if (data == '0) begin
        random_sync(0, 65, 1'b1);
        idle(40);
      end
    end
    $display("clears: %0d landed after the update, %0d before it", outcome_after, outcome_before);
    if (outcome_after == 0 || outcome_before == 0) fail("clears did not reach both sides of an update");

    // reads aimed at every cycle of an update never tear
    torn = 0;
    for (int delay = 0; delay < 28; delay++) begin
      table_access(1'b0, TABLE_STATS_A, slot, '0, previous);
      fork
        random_sync(0, 65, 1'b1);
        begin
          idle(delay);
          table_access(1'b0, TABLE_STATS_A, slot, '0, data);
        end
      join
      idle(40);
      if (data != previous) begin
        logic [255:0] later;
        table_access(1'b0, TABLE_STATS_A, slot, '0, later);
        if (data != later) torn++;
      end
    end
    if (torn != 0) fail($sformatf("%0d reads returned a torn entry", torn));
    check_stats("clears and reads", 0);

    // the count stops at its maximum, and the sums with it
    for (int repeat_index = 0; repeat_index < 32770; repeat_index++) begin
      report_sync(0, 65, 48'd100, 30'(repeat_index), 32'd0, 48'd100, 32'd0, 64'd0, 1'b1);
      idle(10);
    end
    idle(40);
    check_stats("count at its maximum", 0);
    table_access(1'b1, TABLE_STATS_A, slot, '0, data);
    stats_model[0].delete(identity(65));

    // statistics for 64 masters whose identities share one hash, on both paths
    for (int round = 0; round < 3; round++) begin
      for (int master = 0; master < 64; master++) begin
        fork
          random_sync(0, master, 1'b1);
          random_sync(1, 63 - master, 1'b1);
        join
        idle(210);
      end
    end
    report_sync(0, 3, 48'd100, 30'd10, 32'd0, 48'd90, 32'd0, 64'd0, 1'b1);
    idle(210);
    report_sync(1, 4, 48'd100, 30'd10, 32'd0, 48'd103, 32'd0, 64'd0, 1'b1);
    idle(210);
    report_sync(0, 7, 48'd100, 30'd999999990, 32'hFFFF_0000, 48'd101, 32'd20, 64'h0000_0000_0001_0000, 1'b1);
    idle(210);
    report_sync(1, 9, 48'd100, 30'd10, 32'd0, 48'd100, 32'd10, 64'hFFFF_FFFF_FFF0_0000, 1'b1);
    idle(210);
    for (int repeat_index = 0; repeat_index < 6; repeat_index++) begin
      report_sync(1, 11, 48'd100, 30'd10, 32'd0, 48'd98, 32'd0, 64'd0, 1'b1);
      idle(210);
    end
    check_stats("64 masters", 0);
    check_stats("64 masters", 1);
    report_sync(0, 64, 48'd100, 30'd10, 32'd0, 48'd100, 32'd0, 64'd0, 1'b0);
    idle(300);
    report_sync(1, 64, 48'd100, 30'd10, 32'd0, 48'd100, 32'd0, 64'd0, 1'b0);
    idle(300);
    expect_overflow += 2;
    check_stats("65th master", 0);
    check_stats("65th master", 1);

    // a Sync five cycles after another on its path, and a third while two wait, are dropped
    report_sync(1, 12, 48'd100, 30'd10, 32'd0, 48'd100, 32'd0, 64'd0, 1'b1);
    idle(3);
    report_sync(1, 13, 48'd100, 30'd10, 32'd0, 48'd100, 32'd0, 64'd0, 1'b0);
    idle(300);
    report_sync(0, 63, 48'd100, 30'd10, 32'd0, 48'd100, 32'd0, 64'd0, 1'b1);
    idle(10);
    report_sync(0, 62, 48'd100, 30'd25, 32'd0, 48'd100, 32'd0, 64'd0, 1'b1);
    idle(10);
    report_sync(0, 61, 48'd100, 30'd10, 32'd0, 48'd100, 32'd0, 64'd0, 1'b0);
    idle(600);
    expect_overflow += 2;
    check_stats("dropped Syncs", 0);
    check_stats("dropped Syncs", 1);
    check_events("statistics");

    // a pending entry cleared through the table is no longer a partner
    query(0, 50, 4000);
    idle(10);
    for (int index = 0; index < 128; index++) begin
      table_access(1'b0, TABLE_PENDING_A, index, '0, data);
      if (data[63] && data[15:0] == 16'd4000) begin
        table_access(1'b1, TABLE_PENDING_A, index, '0, data);
      end
    end
    pending_port.delete({identity(50), 16'd4000});
    pending_cycle.delete({identity(50), 16'd4000});
    pending_units.delete({identity(50), 16'd4000});
    query(1, 50, 4000);
    idle(10);
    check_events("pending clear");

    // a pending entry written through the table, aimed at each cycle of an insert into the same position
    query(0, 46, 800);
    idle(10);
    slot = -1;
    for (int index = 0; index < 128; index++) begin
      table_access(1'b0, TABLE_PENDING_A, index, '0, data);
      if (data[63] && data[15:0] == 16'd800) slot = index;
    end
    if (slot != int'(model_index(identity(46), 16'd800))) fail("entry of master 46 not at its index");
    if (slot >= 0) table_access(1'b1, TABLE_PENDING_A, slot, '0, data);
    pending_port.delete({identity(46), 16'd800});
    pending_cycle.delete({identity(46), 16'd800});
    pending_units.delete({identity(46), 16'd800});
    outcome_after = 0;
    outcome_before = 0;
    forced_no_insert = 1'b1;
    for (int delay = 0; delay < 10; delay++) begin
      logic [255:0] planted;
      int moved;
      planted = '0;
      planted[63] = 1'b1;
      planted[62:48] = 15'((cycle - release_cycle) / 1024 + 100);
      planted[15:0] = 16'hBEEF;
      slot = int'(model_index(identity(46), 16'(810 + 2 * delay)));
      fork
        query(0, 46, 810 + 2 * delay);
        begin
          idle(delay);
          table_access(1'b1, TABLE_PENDING_A, slot, planted, data);
        end
      join
      idle(10);
      table_access(1'b0, TABLE_PENDING_A, slot, '0, data);
      if (data[63:0] != planted[63:0]) fail($sformatf("pending write %0d cycles after a query was lost", delay));
      moved = -1;
      for (int way = 0; way < 4; way++) begin
        table_access(1'b0, TABLE_PENDING_A, slot / 4 * 4 + way, '0, data);
        if (data[63] && data[15:0] == 16'(810 + 2 * delay)) moved = slot / 4 * 4 + way;
      end
      if (moved >= 0) begin
        outcome_before++;
        table_access(1'b1, TABLE_PENDING_A, moved, '0, data);
      end else begin
        outcome_after++;
      end
      table_access(1'b1, TABLE_PENDING_A, slot, '0, data);
    end
    $display("pending writes: %0d landed before the insert, %0d after it", outcome_before, outcome_after);
    if (outcome_after == 0 || outcome_before == 0) fail("pending writes did not reach both sides of an insert");

    // the same, aimed at each cycle of a pairing that frees the position
    outcome_after = 0;
    outcome_before = 0;
    for (int delay = 0; delay < 10; delay++) begin
      logic [255:0] planted;
      int duplicates_before;
      planted = '0;
      planted[63] = 1'b1;
      planted[62:48] = 15'((cycle - release_cycle) / 1024 + 100);
      planted[15:0] = 16'hBEEF;
      slot = int'(model_index(identity(46), 16'(850 + 2 * delay)));
      query(0, 46, 850 + 2 * delay);
      idle(10);
      verdict_free = 1'b1;
      duplicates_before = free_duplicates;
      fork
        query(1, 46, 850 + 2 * delay);
        begin
          idle(delay);
          table_access(1'b1, TABLE_PENDING_A, slot, planted, data);
        end
      join
      verdict_free = 1'b0;
      idle(10);
      table_access(1'b0, TABLE_PENDING_A, slot, '0, data);
      if (data[63:0] != planted[63:0]) fail($sformatf("pending write %0d cycles into a pairing was lost", delay));
      if (free_duplicates != duplicates_before) outcome_after++;
      else outcome_before++;
      table_access(1'b1, TABLE_PENDING_A, slot, '0, data);
      for (int way = 0; way < 4; way++) begin
        table_access(1'b0, TABLE_PENDING_B, slot / 4 * 4 + way, '0, data);
        if (data[63] && data[15:0] == 16'(850 + 2 * delay)) table_access(1'b1, TABLE_PENDING_B, slot / 4 * 4 + way, '0, data);
      end
    end
    forced_no_insert = 1'b0;
    expect_paired += free_duplicates;
    $display("pending writes into pairings: %0d landed before the lookup, %0d after the pairing", outcome_before, outcome_after);
    if (outcome_after == 0 || outcome_before == 0) fail("pending writes did not reach both sides of a pairing");
    check_events("pending writes");

    scrub_test();

    // a Sync with a frame error and a Follow_Up leave the statistics alone
    begin
      ptp_rx_msg_t message;
      message = '0;
      message.valid = 1'b1;
      message.msg_type = MSG_SYNC;
      message.frame_error = 1'b1;
      message.source_port = identity(65);
      message.ingress_time.sec = 48'd100;
      message.body_timestamp = {48'd100, 32'd0};
      @(negedge clk);
      rx_msg[0] = message;
      @(negedge clk);
      rx_msg[0] = '0;
      idle(10);
      message.frame_error = 1'b0;
      message.msg_type = MSG_FOLLOW_UP;
      @(negedge clk);
      rx_msg[0] = message;
      @(negedge clk);
      rx_msg[0] = '0;
      idle(300);
      check_stats("error and Follow_Up", 0);
    end

    // pairing and statistics off
    cfg.sync_enable = 1'b0;
    idle(4);
    model_pairing = 1'b0;
    query(0, 20, 5000);
    idle(6);
    query(1, 20, 5000);
    idle(6);
    query_both(21, 5001);
    idle(6);
    random_sync(0, 1, 1'b0);
    random_sync(1, 2, 1'b0);
    idle(300);
    check_stats("disabled", 0);
    check_stats("disabled", 1);
    check_events("disabled");

    $display("verdicts %0d, pairs %0d, expiries %0d, overflows %0d, worst latency %0d", verdicts, seen_paired, seen_expired, seen_overflow, worst_latency);
    if (errors == 0) begin
      $display("PASS atoll_sync_track_tb");
    end else begin
      $display("FAIL atoll_sync_track_tb: %0d errors", errors);
      $fatal(1, "atoll_sync_track_tb failed");
    end
    $finish;
  end

  initial begin
    #3000000;
    $fatal(1, "atoll_sync_track_tb timed out");
  end

endmodule
