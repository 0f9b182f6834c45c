module atoll_sync_track
  import atoll_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  cfg_t cfg,
  input  local_time_t time_now,
  input  sync_query_t [1:0] sync_query,
  output sync_verdict_t [1:0] sync_verdict,
  input  ptp_rx_msg_t [1:0] rx_msg,
  input  logic [1:0][31:0] link_delay,
  input  mem_req_t mem_req,
  output logic mem_ready,
  output mem_rsp_t mem_rsp,
  output logic clear_done,
  output core_events_t core_events
);

  localparam int IDENTITIES = 64;
  localparam int QUERY_DEPTH = 4;
  localparam int WRITE_DEPTH = 4;
  localparam int UPDATE_DEPTH = 2;
  localparam int TICK_BITS = 24;
  localparam logic [TICK_BITS-1:0] EXPIRY_MAX = 24'h3F_FFFF;

  // offset constants in ns x 2^16, each with half a nanosecond added for rounding
  localparam logic signed [65:0] ROUND_HALF = 66'sd32768;
  localparam logic signed [65:0] SECONDS_1 = 66'sd65536000000000 + ROUND_HALF;
  localparam logic signed [65:0] SECONDS_2 = 66'sd131072000000000 + ROUND_HALF;
  localparam logic signed [65:0] SECONDS_3 = 66'sd196608000000000 + ROUND_HALF;
  localparam logic signed [65:0] SECONDS_M1 = ROUND_HALF - 66'sd65536000000000;
  localparam logic signed [65:0] SECONDS_M2 = ROUND_HALF - 66'sd131072000000000;
  localparam logic signed [65:0] SECONDS_M3 = ROUND_HALF - 66'sd196608000000000;

  typedef struct packed {
    logic live;
    logic [16:0] reserved;
    logic [TICK_BITS-1:0] deadline;
    logic [5:0] identity_slot;
    logic [15:0] sequence_id;
  } pending_entry_t;

  typedef struct packed {
    logic signed [23:0] maximum;
    logic signed [23:0] minimum;
    logic [63:0] square_sum;
    logic signed [47:0] sum;
    logic [14:0] count;
    logic valid;
    logic [79:0] source_port;
  } stats_entry_t;

  typedef struct packed {
    logic port;
    logic [79:0] source_port;
    logic [15:0] sequence_id;
  } query_t;

  typedef struct packed {
    logic signed [31:0] offset;
    logic signed [23:0] offset_short;
    logic [63:0] square;
  } update_t;

  function automatic logic [5:0] stats_hash(input logic [79:0] identity);
    logic [5:0] folded;
    folded = '0;
    for (int bit_index = 0; bit_index < 80; bit_index++) begin
      folded[bit_index % 6] = folded[bit_index % 6] ^ identity[bit_index];
    end
    return folded;
  endfunction

  // ticks wrap, so a deadline counts as ahead while it is less than half the
  // tick range ahead; SYNC_EXPIRY is clamped to EXPIRY_MAX to keep it there
  function automatic logic alive(input logic [TICK_BITS-1:0] deadline, input logic [TICK_BITS-1:0] now);
    logic [TICK_BITS-1:0] remaining;
    remaining = deadline - now;
    return !remaining[TICK_BITS-1] && remaining != '0;
  endfunction

  function automatic logic tag_match(input pending_entry_t entry, input logic [5:0] slot, input logic [15:0] sequence_id, input logic [TICK_BITS-1:0] now);
    return entry.live && entry.identity_slot == slot && entry.sequence_id == sequence_id && alive(entry.deadline, now);
  endfunction

  // clear after reset
  logic clearing;
  logic [6:0] clear_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_index <= '0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_index <= clear_index + 7'd1;
      if (clear_index == 7'd127) begin
        clearing <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  logic active;

  assign active = cfg.sync_enable && clear_done;

  // expiry time base, one tick per 1024 cycles
  logic [9:0] tick_phase;
  logic [TICK_BITS-1:0] tick;
  logic [TICK_BITS-1:0] expiry_ticks;
  logic [TICK_BITS-1:0] deadline_offset;
  logic [TICK_BITS-1:0] reuse_age;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_phase <= '0;
      tick <= '0;
      expiry_ticks <= '0;
      deadline_offset <= '0;
      reuse_age <= '0;
    end else begin
      tick_phase <= tick_phase + 10'd1;
      if (tick_phase == 10'd1023) begin
        tick <= tick + 1'b1;
      end
      if (cfg.sync_expiry > 32'(EXPIRY_MAX)) begin
        expiry_ticks <= EXPIRY_MAX;
      end else begin
        expiry_ticks <= cfg.sync_expiry[TICK_BITS-1:0];
      end
      deadline_offset <= expiry_ticks + 24'd1;
      reuse_age <= expiry_ticks + 24'd3;
    end
  end

  // query queue in arrival order, port A first within a cycle
  query_t query_queue [QUERY_DEPTH];
  logic [2:0] query_count;
  logic query_pop;
  logic [2:0] query_base;
  logic [2:0] query_second;
  logic accept_a;
  logic accept_b;
  query_t query_a;
  query_t query_b;
  query_t head;

  assign query_a.port = 1'b0;
  assign query_a.source_port = sync_query[0].source_port;
  assign query_a.sequence_id = sync_query[0].sequence_id;
  assign query_b.port = 1'b1;
  assign query_b.source_port = sync_query[1].source_port;
  assign query_b.sequence_id = sync_query[1].sequence_id;
  assign head = query_queue[0];
  assign query_base = query_count - {2'b0, query_pop};
  assign accept_a = sync_query[0].valid && query_base < 3'(QUERY_DEPTH);
  assign query_second = query_base + {2'b0, accept_a};
  assign accept_b = sync_query[1].valid && query_second < 3'(QUERY_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      query_count <= '0;
    end else begin
      query_count <= query_second + {2'b0, accept_b};
    end
  end

  always_ff @(posedge clk) begin
    if (query_pop) begin
      for (int index = 0; index < QUERY_DEPTH - 1; index++) begin
        query_queue[index] <= query_queue[index + 1];
      end
    end
    if (accept_a) begin
      query_queue[query_base[1:0]] <= query_a;
    end
    if (accept_b) begin
      query_queue[query_second[1:0]] <= query_b;
    end
  end

  // identity register file; a new identity is written into the lowest free
  // entry whenever a query issues, and that entry becomes valid one cycle later
  // only if the query missed, which keeps the compare off the enables
  logic [IDENTITIES-1:0] identity_valid;
  logic [IDENTITIES-1:0][79:0] identity_value;
  logic [IDENTITIES-1:0] identity_recent;
  logic [IDENTITIES-1:0] identity_match;
  logic [IDENTITIES-1:0] identity_free_lowest;
  logic [IDENTITIES-1:0] identity_claim;
  logic [IDENTITIES-1:0] identity_present;
  logic [IDENTITIES-1:0] identity_use;
  logic identity_hit;
  logic identity_has_free;
  logic [5:0] match_slot;
  logic [5:0] free_slot;
  logic [5:0] head_slot;

  assign identity_present = identity_valid | identity_claim;

  always_comb begin
    identity_match = '0;
    match_slot = '0;
    free_slot = '0;
    for (int index = 0; index < IDENTITIES; index++) begin
      identity_match[index] = identity_present[index] && identity_value[index] == head.source_port;
    end
    identity_free_lowest = ~identity_present & (identity_present + 1'b1);
    for (int index = 0; index < IDENTITIES; index++) begin
      if (identity_match[index]) begin
        match_slot = match_slot | 6'(index);
      end
      if (identity_free_lowest[index]) begin
        free_slot = free_slot | 6'(index);
      end
    end
  end

  assign identity_hit = |identity_match;
  assign identity_has_free = !(&identity_present);
  assign head_slot = identity_hit ? match_slot : free_slot;

  // pending table state
  logic [1:0][127:0] occupied;
  logic [2:0] write_count [2];
  logic [6:0] write_slot [2][WRITE_DEPTH];
  pending_entry_t write_data [2][WRITE_DEPTH];
  logic [1:0] drain;
  logic [1:0] enqueue;
  logic [6:0] enqueue_slot [2];
  pending_entry_t enqueue_data [2];
  pending_entry_t [1:0] pending_read_data;
  logic [1:0] pending_enable;
  logic [1:0] pending_write;
  logic [6:0] pending_address [2];
  pending_entry_t pending_write_data [2];

  // lookup pipeline
  logic lookup1_valid;
  logic lookup1_active;
  logic lookup1_port;
  logic lookup1_slot_ok;
  logic [5:0] lookup1_slot;
  logic [15:0] lookup1_sequence;
  logic [6:0] lookup1_address;
  logic lookup2_valid;
  logic lookup2_active;
  logic lookup2_port;
  logic lookup2_slot_ok;
  logic [5:0] lookup2_slot;
  logic [15:0] lookup2_sequence;
  logic [6:0] lookup2_address;
  logic [6:0] lookup2_second;
  pending_entry_t lookup2_first;
  logic head_table;
  logic [6:0] head_address;
  logic [2:0] in_flight;
  logic room;
  logic issue;
  logic issue_read;
  logic lookup1_read;

  assign head_table = !head.port;
  assign head_address = {head_slot, head.sequence_id[0]};
  assign in_flight = {2'b0, lookup1_valid} + {2'b0, lookup2_valid};
  assign room = write_count[0] + in_flight < 3'(WRITE_DEPTH) && write_count[1] + in_flight < 3'(WRITE_DEPTH);
  assign issue = query_count != 3'd0 && !(lookup1_valid && lookup1_active && !lookup1_port == head_table) && room;
  assign query_pop = issue;
  assign issue_read = issue && active;
  assign lookup1_read = lookup1_valid && lookup1_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup1_valid <= 1'b0;
      lookup2_valid <= 1'b0;
    end else begin
      lookup1_valid <= issue;
      lookup2_valid <= lookup1_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup1_active <= active;
    lookup1_port <= head.port;
    lookup1_slot_ok <= identity_hit || identity_has_free;
    lookup1_slot <= head_slot;
    lookup1_sequence <= head.sequence_id;
    lookup1_address <= head_address;
    lookup2_active <= lookup1_active;
    lookup2_port <= lookup1_port;
    lookup2_slot_ok <= lookup1_slot_ok;
    lookup2_slot <= lookup1_slot;
    lookup2_sequence <= lookup1_sequence;
    lookup2_address <= lookup1_address;
    lookup2_second <= lookup1_address + 7'd1;
    lookup2_first <= pending_read_data[!lookup1_port];
  end

  // identity release; a slot not used for a whole epoch of SYNC_EXPIRY + 3
  // ticks is freed, by which time every pending entry that names it is past
  // its deadline
  logic [TICK_BITS-1:0] epoch_ticks;
  logic epoch_end;

  assign identity_use = (issue_read ? identity_match : '0) | identity_claim;
  assign epoch_end = tick_phase == 10'd1023 && epoch_ticks + 24'd1 >= reuse_age;

  always_ff @(posedge clk) begin
    if (rst) begin
      identity_valid <= '0;
      identity_recent <= '0;
      identity_claim <= '0;
      epoch_ticks <= '0;
    end else begin
      if (tick_phase == 10'd1023) begin
        epoch_ticks <= epoch_end ? '0 : epoch_ticks + 24'd1;
      end
      if (epoch_end) begin
        identity_valid <= identity_present & (identity_recent | identity_use);
        identity_recent <= identity_use;
      end else begin
        identity_valid <= identity_present;
        identity_recent <= identity_recent | identity_use;
      end
      identity_claim <= issue_read && !identity_hit ? identity_free_lowest : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < IDENTITIES; index++) begin
      if (issue_read && identity_free_lowest[index]) begin
        identity_value[index] <= head.source_port;
      end
    end
  end

  // pairing decision
  logic lookup2_table;
  pending_entry_t [1:0] probe_raw;
  logic [1:0] probe_match;
  logic [6:0] probe_address [2];
  logic decide;
  logic found;
  logic insert_possible;
  logic do_insert;
  logic pair_overflow;
  logic [6:0] insert_address;
  logic [6:0] free_address;
  pending_entry_t insert_entry;

  assign lookup2_table = !lookup2_port;
  assign probe_address[0] = lookup2_address;
  assign probe_address[1] = lookup2_second;
  assign probe_raw[0] = lookup2_first;
  assign probe_raw[1] = pending_read_data[lookup2_table];

  // queued writes are newer than the table and later queue entries newer still;
  // each source is compared on its own so that only the table's data is late
  logic [1:0] raw_match;
  logic [1:0] queued_hit;
  logic [1:0] queued_match;

  always_comb begin
    for (int probe = 0; probe < 2; probe++) begin
      raw_match[probe] = tag_match(probe_raw[probe], lookup2_slot, lookup2_sequence, tick);
      queued_hit[probe] = 1'b0;
      queued_match[probe] = 1'b0;
      for (int index = 0; index < WRITE_DEPTH; index++) begin
        if (3'(index) < write_count[lookup2_table] && write_slot[lookup2_table][index] == probe_address[probe]) begin
          queued_hit[probe] = 1'b1;
          queued_match[probe] = tag_match(write_data[lookup2_table][index], lookup2_slot, lookup2_sequence, tick);
        end
      end
      probe_match[probe] = queued_hit[probe] ? queued_match[probe] : raw_match[probe];
    end
  end

  assign decide = lookup2_valid && lookup2_active;
  assign found = decide && lookup2_slot_ok && |probe_match;
  assign free_address = probe_match[0] ? probe_address[0] : probe_address[1];
  assign insert_possible = !occupied[lookup2_port][probe_address[0]] || !occupied[lookup2_port][probe_address[1]];
  assign insert_address = occupied[lookup2_port][probe_address[0]] ? probe_address[1] : probe_address[0];
  assign do_insert = decide && lookup2_slot_ok && !found && insert_possible;
  assign pair_overflow = decide && !found && !(lookup2_slot_ok && insert_possible);

  always_comb begin
    insert_entry = '0;
    insert_entry.live = 1'b1;
    insert_entry.deadline = tick + deadline_offset;
    insert_entry.identity_slot = lookup2_slot;
    insert_entry.sequence_id = lookup2_sequence;
  end

  sync_verdict_t [1:0] verdict;

  always_ff @(posedge clk) begin
    if (rst) begin
      verdict <= '0;
    end else begin
      verdict <= '0;
      if (lookup2_valid) begin
        verdict[lookup2_port].valid <= 1'b1;
        verdict[lookup2_port].selected <= !found;
        verdict[lookup2_port].duplicate <= found;
      end
    end
  end

  assign sync_verdict = verdict;

  // expiry scrub, alternating between the two tables
  logic [7:0] scrub_pointer;
  logic scrub_check;
  logic scrub_table;
  logic [6:0] scrub_address;
  logic scrub_go;
  logic scrub_expire;
  logic pending_axi;

  assign scrub_table = scrub_pointer[0];
  assign scrub_address = scrub_pointer[7:1];
  assign scrub_go = !clearing && !scrub_check && !pending_axi && write_count[scrub_table] == 3'd0 && !lookup1_valid && !lookup2_valid && !(issue_read && head_table == scrub_table);
  assign scrub_expire = scrub_check && pending_read_data[scrub_table].live && !alive(pending_read_data[scrub_table].deadline, tick);

  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_pointer <= '0;
      scrub_check <= 1'b0;
    end else begin
      scrub_check <= scrub_go;
      if (scrub_check) begin
        scrub_pointer <= scrub_pointer + 8'd1;
      end
    end
  end

  // enqueue into the write queues; the entry is written at the free position
  // whenever an enqueue is possible, and only the count waits for the match
  logic [1:0] enqueue_possible;

  always_comb begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      enqueue_possible[table_index] = (decide && lookup2_slot_ok) || (scrub_check && scrub_table == 1'(table_index));
      enqueue[table_index] = 1'b0;
      enqueue_slot[table_index] = insert_address;
      enqueue_data[table_index] = insert_entry;
      if (do_insert && lookup2_port == 1'(table_index)) begin
        enqueue[table_index] = 1'b1;
      end
      if (lookup2_table == 1'(table_index)) begin
        enqueue_slot[table_index] = free_address;
        enqueue_data[table_index] = '0;
      end
      if (found && lookup2_table == 1'(table_index)) begin
        enqueue[table_index] = 1'b1;
      end
      if (scrub_check && scrub_table == 1'(table_index)) begin
        enqueue_slot[table_index] = scrub_address;
        enqueue_data[table_index] = '0;
      end
      if (scrub_expire && scrub_table == 1'(table_index)) begin
        enqueue[table_index] = 1'b1;
      end
    end
  end

  // indirect access to the pending tables, only while the pairing engine is quiet
  logic [1:0] pending_axi_go;

  assign pending_axi = mem_req.valid && mem_req.table_id[2:1] == 2'b01;

  always_comb begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      pending_axi_go[table_index] = pending_axi && mem_req.table_id[0] == 1'(table_index) && !clearing && write_count[table_index] == 3'd0 && !lookup2_valid && !scrub_check && !(issue_read && head_table == 1'(table_index)) && !(lookup1_read && !lookup1_port == 1'(table_index));
    end
  end

  // occupancy, set and cleared bit by bit so that the late match only gates an enable
  logic [1:0][127:0] occupied_set;
  logic [1:0][127:0] occupied_clear;
  logic first_hit;
  logic second_hit;

  assign first_hit = found && probe_match[0];
  assign second_hit = found && !probe_match[0];

  always_comb begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int index = 0; index < 128; index++) begin
        occupied_set[table_index][index] = do_insert && lookup2_port == 1'(table_index) && insert_address == 7'(index);
        occupied_clear[table_index][index] = lookup2_table == 1'(table_index) && ((first_hit && probe_address[0] == 7'(index)) || (second_hit && probe_address[1] == 7'(index)));
        if (scrub_expire && scrub_table == 1'(table_index) && scrub_address == 7'(index)) begin
          occupied_clear[table_index][index] = 1'b1;
        end
      end
    end
  end

  // write queues and occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      write_count[0] <= '0;
      write_count[1] <= '0;
      occupied <= '0;
    end else begin
      for (int table_index = 0; table_index < 2; table_index++) begin
        write_count[table_index] <= write_count[table_index] - {2'b0, drain[table_index]} + {2'b0, enqueue[table_index]};
        for (int index = 0; index < 128; index++) begin
          if (pending_axi_go[table_index] && mem_req.write && mem_req.index == 7'(index)) begin
            occupied[table_index][index] <= mem_req.wdata[63];
          end else if (occupied_set[table_index][index]) begin
            occupied[table_index][index] <= 1'b1;
          end else if (occupied_clear[table_index][index]) begin
            occupied[table_index][index] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      if (drain[table_index]) begin
        for (int index = 0; index < WRITE_DEPTH - 1; index++) begin
          write_slot[table_index][index] <= write_slot[table_index][index + 1];
          write_data[table_index][index] <= write_data[table_index][index + 1];
        end
      end
      if (enqueue_possible[table_index] && write_count[table_index] - {2'b0, drain[table_index]} < 3'(WRITE_DEPTH)) begin
        write_slot[table_index][2'(write_count[table_index] - {2'b0, drain[table_index]})] <= enqueue_slot[table_index];
        write_data[table_index][2'(write_count[table_index] - {2'b0, drain[table_index]})] <= enqueue_data[table_index];
      end
    end
  end

  // pending table ports: clear, lookup reads, queued writes, indirect access, scrub
  always_comb begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      pending_enable[table_index] = 1'b0;
      pending_write[table_index] = 1'b0;
      pending_address[table_index] = scrub_address;
      pending_write_data[table_index] = write_data[table_index][0];
      drain[table_index] = 1'b0;
      if (clearing) begin
        pending_enable[table_index] = 1'b1;
        pending_write[table_index] = 1'b1;
        pending_address[table_index] = clear_index;
        pending_write_data[table_index] = '0;
      end else if (issue_read && head_table == 1'(table_index)) begin
        pending_enable[table_index] = 1'b1;
        pending_address[table_index] = head_address;
      end else if (lookup1_read && !lookup1_port == 1'(table_index)) begin
        pending_enable[table_index] = 1'b1;
        pending_address[table_index] = lookup1_address + 7'd1;
      end else if (write_count[table_index] != 3'd0) begin
        pending_enable[table_index] = 1'b1;
        pending_write[table_index] = 1'b1;
        pending_address[table_index] = write_slot[table_index][0];
        drain[table_index] = 1'b1;
      end else if (pending_axi_go[table_index]) begin
        pending_enable[table_index] = 1'b1;
        pending_write[table_index] = mem_req.write;
        pending_address[table_index] = mem_req.index;
        pending_write_data[table_index] = mem_req.wdata[63:0];
      end else if (scrub_go && scrub_table == 1'(table_index)) begin
        pending_enable[table_index] = 1'b1;
      end
    end
  end

  atoll_sram_128x64 u_pending_a (
    .clk(clk),
    .enable(pending_enable[0]),
    .write(pending_write[0]),
    .address(pending_address[0]),
    .write_data(pending_write_data[0]),
    .read_data(pending_read_data[0])
  );

  atoll_sram_128x64 u_pending_b (
    .clk(clk),
    .enable(pending_enable[1]),
    .write(pending_write[1]),
    .address(pending_address[1]),
    .write_data(pending_write_data[1]),
    .read_data(pending_read_data[1])
  );

  // statistics, one engine per path
  logic [1:0] stats_take;
  logic [1:0] stats_overflow;
  logic [255:0] stats_read_data [2];

  for (genvar path = 0; path < 2; path++) begin : g_stats

    // identity waits in a queue while its offset and square are computed
    logic [79:0] identity_queue [UPDATE_DEPTH];
    logic [1:0] identity_count;
    logic update_done;
    logic [1:0] identity_base;
    logic sync_in;
    logic sync_accept;

    assign sync_in = rx_msg[path].valid && rx_msg[path].msg_type == MSG_SYNC && !rx_msg[path].frame_error && active;
    assign identity_base = identity_count - {1'b0, update_done};
    logic [2:0] sync_gap;

    assign sync_accept = sync_in && identity_base != 2'(UPDATE_DEPTH) && sync_gap == 3'd0;

    always_ff @(posedge clk) begin
      if (rst) begin
        sync_gap <= '0;
      end else if (sync_accept) begin
        sync_gap <= 3'd5;
      end else if (sync_gap != 3'd0) begin
        sync_gap <= sync_gap - 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        identity_count <= '0;
      end else begin
        identity_count <= identity_base + {1'b0, sync_accept};
      end
    end

    always_ff @(posedge clk) begin
      if (update_done) begin
        identity_queue[0] <= identity_queue[1];
      end
      if (sync_accept) begin
        identity_queue[identity_base[0]] <= rx_msg[path].source_port;
      end
    end

    // offset and its square, ahead of the table
    logic m0_valid;
    logic [47:0] m0_ingress_sec;
    logic [29:0] m0_ingress_ns;
    logic [15:0] m0_ingress_frac;
    logic [47:0] m0_origin_sec;
    logic [31:0] m0_origin_ns;
    logic [63:0] m0_correction;
    logic [31:0] m0_link_delay;

    always_ff @(posedge clk) begin
      if (rst) begin
        m0_valid <= 1'b0;
      end else begin
        m0_valid <= sync_accept;
      end
    end

    always_ff @(posedge clk) begin
      m0_ingress_sec <= rx_msg[path].ingress_time.sec;
      m0_ingress_ns <= rx_msg[path].ingress_time.ns;
      m0_ingress_frac <= rx_msg[path].ingress_time.frac[31:16];
      m0_origin_sec <= rx_msg[path].body_timestamp[79:32];
      m0_origin_ns <= rx_msg[path].body_timestamp[31:0];
      m0_correction <= rx_msg[path].correction;
      m0_link_delay <= link_delay[path];
    end

    logic m1_valid;
    logic m1_saturate;
    logic m1_negative;
    logic [2:0] m1_seconds;
    logic signed [33:0] m1_nanoseconds;
    logic [15:0] m1_frac;
    logic signed [64:0] m1_adjust;
    logic [47:0] seconds_difference;

    assign seconds_difference = m0_ingress_sec - m0_origin_sec;

    always_ff @(posedge clk) begin
      if (rst) begin
        m1_valid <= 1'b0;
      end else begin
        m1_valid <= m0_valid;
      end
    end

    always_ff @(posedge clk) begin
      m1_saturate <= !(seconds_difference[47:2] == '0 || (seconds_difference[47:2] == '1 && seconds_difference[1:0] != 2'b00));
      m1_negative <= seconds_difference[47];
      m1_seconds <= seconds_difference[2:0];
      m1_nanoseconds <= $signed({4'b0, m0_ingress_ns}) - $signed({2'b0, m0_origin_ns});
      m1_frac <= m0_ingress_frac;
      m1_adjust <= $signed({m0_correction[63], m0_correction}) + $signed({33'b0, m0_link_delay});
    end

    logic m2_valid;
    logic m2_saturate;
    logic m2_negative;
    logic [2:0] m2_seconds;
    logic signed [65:0] m2_partial;

    always_ff @(posedge clk) begin
      if (rst) begin
        m2_valid <= 1'b0;
      end else begin
        m2_valid <= m1_valid;
      end
    end

    always_ff @(posedge clk) begin
      m2_saturate <= m1_saturate;
      m2_negative <= m1_negative;
      m2_seconds <= m1_seconds;
      m2_partial <= 66'($signed({m1_nanoseconds, m1_frac})) - 66'(m1_adjust);
    end

    logic m3_valid;
    logic m3_saturate;
    logic m3_negative;
    logic signed [65:0] m3_total;
    logic signed [65:0] seconds_term;

    always_comb begin
      case (m2_seconds)
        3'd1: seconds_term = SECONDS_1;
        3'd2: seconds_term = SECONDS_2;
        3'd3: seconds_term = SECONDS_3;
        3'd7: seconds_term = SECONDS_M1;
        3'd6: seconds_term = SECONDS_M2;
        3'd5: seconds_term = SECONDS_M3;
        default: seconds_term = ROUND_HALF;
      endcase
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        m3_valid <= 1'b0;
      end else begin
        m3_valid <= m2_valid;
      end
    end

    always_ff @(posedge clk) begin
      m3_saturate <= m2_saturate;
      m3_negative <= m2_negative;
      m3_total <= m2_partial + seconds_term;
    end

    logic m4_valid;
    logic [31:0] m4_low_bits;
    logic m4_high;
    logic m4_low;
    logic m4_high_short;
    logic m4_low_short;
    logic signed [49:0] whole_ns;

    assign whole_ns = m3_total[65:16];

    always_ff @(posedge clk) begin
      if (rst) begin
        m4_valid <= 1'b0;
      end else begin
        m4_valid <= m3_valid;
      end
    end

    always_ff @(posedge clk) begin
      m4_low_bits <= whole_ns[31:0];
      m4_high <= (m3_saturate && !m3_negative) || (!m3_saturate && !whole_ns[49] && whole_ns[48:31] != '0);
      m4_low <= (m3_saturate && m3_negative) || (!m3_saturate && whole_ns[49] && whole_ns[48:31] != '1);
      m4_high_short <= (m3_saturate && !m3_negative) || (!m3_saturate && !whole_ns[49] && whole_ns[48:23] != '0);
      m4_low_short <= (m3_saturate && m3_negative) || (!m3_saturate && whole_ns[49] && whole_ns[48:23] != '1);
    end

    logic m5_valid;
    logic signed [31:0] m5_offset;
    logic signed [23:0] m5_offset_short;

    always_ff @(posedge clk) begin
      if (rst) begin
        m5_valid <= 1'b0;
      end else begin
        m5_valid <= m4_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (m4_high) begin
        m5_offset <= 32'sh7FFF_FFFF;
      end else if (m4_low) begin
        m5_offset <= 32'sh8000_0000;
      end else begin
        m5_offset <= m4_low_bits;
      end
      if (m4_high_short) begin
        m5_offset_short <= 24'sh7F_FFFF;
      end else if (m4_low_short) begin
        m5_offset_short <= 24'sh80_0000;
      end else begin
        m5_offset_short <= m4_low_bits[23:0];
      end
    end

    logic m6_valid;
    logic signed [31:0] m6_offset;
    logic signed [23:0] m6_offset_short;
    logic [31:0] m6_magnitude;

    always_ff @(posedge clk) begin
      if (rst) begin
        m6_valid <= 1'b0;
      end else begin
        m6_valid <= m5_valid;
      end
    end

    always_ff @(posedge clk) begin
      m6_offset <= m5_offset;
      m6_offset_short <= m5_offset_short;
      m6_magnitude <= m5_offset[31] ? 32'd0 - m5_offset : m5_offset;
    end

    // square by four 32 x 8 products, high byte first, each added a cycle
    // after it is formed, so a path takes a Sync at most every sixth cycle
    logic square_busy;
    logic [2:0] square_step;
    logic [31:0] square_magnitude;
    logic [31:0] square_bytes;
    logic [39:0] square_product;
    logic [63:0] square_sum;
    logic signed [31:0] square_offset;
    logic signed [23:0] square_offset_short;
    logic m7_valid;

    always_ff @(posedge clk) begin
      if (rst) begin
        square_busy <= 1'b0;
        square_step <= '0;
        m7_valid <= 1'b0;
      end else begin
        m7_valid <= square_busy && square_step == 3'd4;
        if (m6_valid) begin
          square_busy <= 1'b1;
          square_step <= '0;
        end else if (square_busy) begin
          square_step <= square_step + 3'd1;
          if (square_step == 3'd4) begin
            square_busy <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (m6_valid) begin
        square_magnitude <= m6_magnitude;
        square_bytes <= m6_magnitude;
        square_sum <= '0;
        square_offset <= m6_offset;
        square_offset_short <= m6_offset_short;
      end else if (square_busy) begin
        square_bytes <= {square_bytes[23:0], 8'd0};
        square_product <= square_magnitude * square_bytes[31:24];
        if (square_step != 3'd0) begin
          square_sum <= {square_sum[55:0], 8'd0} + {24'd0, square_product};
        end
      end
    end

    // results wait beside their identities
    update_t number_queue [UPDATE_DEPTH];
    logic [1:0] number_count;
    logic [1:0] number_base;
    update_t number_next;

    assign number_base = number_count - {1'b0, update_done};

    always_comb begin
      number_next.offset = square_offset;
      number_next.offset_short = square_offset_short;
      number_next.square = square_sum;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        number_count <= '0;
      end else begin
        number_count <= number_base + {1'b0, m7_valid};
      end
    end

    always_ff @(posedge clk) begin
      if (update_done) begin
        number_queue[0] <= number_queue[1];
      end
      if (m7_valid) begin
        number_queue[number_base[0]] <= number_next;
      end
    end

    // table sequencer
    localparam logic [1:0] STATE_ISSUE = 2'd0;
    localparam logic [1:0] STATE_WAIT = 2'd1;
    localparam logic [1:0] STATE_EVALUATE = 2'd2;
    localparam logic [1:0] STATE_WRITE = 2'd3;

    logic [1:0] state;
    logic busy;
    logic [79:0] current_identity;
    update_t current;
    logic [5:0] probe_index;
    logic [5:0] probe_count;
    stats_entry_t entry;
    stats_entry_t next_entry;
    logic axi_here;
    logic axi_issue;
    logic axi_merge;
    logic start;
    logic table_enable;
    logic table_write;
    logic [5:0] table_address;
    logic [255:0] table_write_data;
    logic [255:0] table_read_data;
    logic entry_hit;
    logic entry_free;
    logic count_full;
    logic probes_done;
    logic [64:0] square_total;
    logic [32:0] square_low;
    logic [32:0] square_high;
    stats_entry_t read_entry;
    stats_entry_t updated_entry;
    stats_entry_t claimed_entry;

    assign current_identity = identity_queue[0];
    assign current = number_queue[0];
    assign axi_here = mem_req.valid && mem_req.table_id == 3'(path);
    assign axi_issue = !clearing && state == STATE_ISSUE && axi_here;
    assign axi_merge = state == STATE_WRITE && axi_here && mem_req.write && mem_req.index[5:0] == probe_index;
    assign stats_take[path] = axi_issue || axi_merge;
    assign start = !clearing && state == STATE_ISSUE && !axi_here && !busy && number_count != 2'd0;
    assign probes_done = state == STATE_EVALUATE && !entry_hit && !entry_free && probe_count == 6'd63;
    assign update_done = state == STATE_WRITE || probes_done;
    assign read_entry = table_read_data;

    // compare the identity as the entry is captured, so that the evaluate step holds only the adders
    always_ff @(posedge clk) begin
      if (state == STATE_WAIT) begin
        entry <= read_entry;
        entry_hit <= read_entry.valid && read_entry.source_port == current_identity;
        entry_free <= !read_entry.valid;
        count_full <= read_entry.count == '1;
        square_low <= {1'b0, read_entry.square_sum[31:0]} + {1'b0, current.square[31:0]};
      end
      if (state == STATE_EVALUATE) begin
        entry <= next_entry;
      end
    end

    assign square_high = {1'b0, entry.square_sum[63:32]} + {1'b0, current.square[63:32]} + {32'd0, square_low[32]};
    assign square_total = {square_high, square_low[31:0]};

    always_comb begin
      updated_entry = entry;
      if (!count_full) begin
        updated_entry.count = entry.count + 15'd1;
        updated_entry.sum = entry.sum + 48'(current.offset);
        updated_entry.square_sum = square_total[64] ? '1 : square_total[63:0];
      end
      if (current.offset_short < entry.minimum) begin
        updated_entry.minimum = current.offset_short;
      end
      if (current.offset_short > entry.maximum) begin
        updated_entry.maximum = current.offset_short;
      end
      claimed_entry.source_port = current_identity;
      claimed_entry.valid = 1'b1;
      claimed_entry.count = 15'd1;
      claimed_entry.sum = 48'(current.offset);
      claimed_entry.square_sum = current.square;
      claimed_entry.minimum = current.offset_short;
      claimed_entry.maximum = current.offset_short;
      next_entry = entry_hit ? updated_entry : claimed_entry;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        state <= STATE_ISSUE;
        busy <= 1'b0;
      end else begin
        case (state)
          STATE_ISSUE: begin
            if (!clearing && !axi_here && (busy || number_count != 2'd0)) begin
              busy <= 1'b1;
              state <= STATE_WAIT;
            end
          end
          STATE_WAIT: begin
            state <= STATE_EVALUATE;
          end
          STATE_EVALUATE: begin
            if (entry_hit || entry_free) begin
              state <= STATE_WRITE;
            end else begin
              state <= STATE_ISSUE;
              if (probes_done) begin
                busy <= 1'b0;
              end
            end
          end
          default: begin
            busy <= 1'b0;
            state <= STATE_ISSUE;
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        probe_index <= stats_hash(current_identity);
        probe_count <= '0;
      end
      if (state == STATE_EVALUATE && !entry_hit && !entry_free) begin
        probe_index <= probe_index + 6'd1;
        probe_count <= probe_count + 6'd1;
      end
    end

    always_comb begin
      table_enable = 1'b0;
      table_write = 1'b0;
      table_address = probe_index;
      table_write_data = entry;
      if (clearing) begin
        table_enable = 1'b1;
        table_write = 1'b1;
        table_address = clear_index[5:0];
        table_write_data = '0;
      end else if (axi_issue) begin
        table_enable = 1'b1;
        table_write = mem_req.write;
        table_address = mem_req.index[5:0];
        table_write_data = mem_req.wdata;
      end else if (state == STATE_ISSUE && busy) begin
        table_enable = 1'b1;
      end else if (start) begin
        table_enable = 1'b1;
        table_address = stats_hash(current_identity);
      end else if (state == STATE_WRITE) begin
        table_enable = 1'b1;
        table_write = 1'b1;
        if (axi_merge) begin
          table_write_data = mem_req.wdata;
        end
      end
    end

    atoll_sram_64x256 u_stats (
      .clk(clk),
      .enable(table_enable),
      .write(table_write),
      .address(table_address),
      .write_data(table_write_data),
      .read_data(table_read_data)
    );

    assign stats_read_data[path] = table_read_data;
    assign stats_overflow[path] = (sync_in && !sync_accept) || probes_done;

  end

  // indirect access: a request is taken only when it can be carried out at once,
  // and read data comes straight from the table in the response cycle
  logic other_take;
  logic take;
  logic response_valid;
  logic response_read;
  logic [1:0] response_table;

  assign other_take = mem_req.valid && mem_req.table_id[2];
  assign take = |stats_take || |pending_axi_go || other_take;
  assign mem_ready = clear_done && (|stats_take || |pending_axi_go || other_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= clear_done && take;
    end
  end

  always_ff @(posedge clk) begin
    response_read <= !mem_req.write && !mem_req.table_id[2];
    response_table <= mem_req.table_id[1:0];
  end

  assign mem_rsp.valid = response_valid;

  always_comb begin
    mem_rsp.rdata = '0;
    if (response_read) begin
      case (response_table)
        2'd0: mem_rsp.rdata = stats_read_data[0];
        2'd1: mem_rsp.rdata = stats_read_data[1];
        2'd2: mem_rsp.rdata[63:0] = pending_read_data[0];
        default: mem_rsp.rdata[63:0] = pending_read_data[1];
      endcase
    end
  end

  // events, merged so that none is lost when several fall in one cycle
  logic [3:0] overflow_backlog;
  logic [1:0] overflow_new;
  logic [4:0] overflow_total;

  assign overflow_new = {1'b0, pair_overflow} + {1'b0, stats_overflow[0]} + {1'b0, stats_overflow[1]};
  assign overflow_total = {1'b0, overflow_backlog} + {3'b0, overflow_new};

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_backlog <= '0;
      core_events <= '0;
    end else begin
      if (overflow_total == 5'd0) begin
        overflow_backlog <= '0;
      end else if (overflow_total > 5'd16) begin
        overflow_backlog <= 4'd15;
      end else begin
        overflow_backlog <= 4'(overflow_total - 5'd1);
      end
      core_events.stats_overflow <= overflow_total != 5'd0;
      core_events.sync_paired <= found;
      core_events.sync_expired <= scrub_expire;
      core_events.link_delay_update <= 1'b0;
    end
  end

endmodule
