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

  localparam int QUERY_DEPTH = 2;
  localparam int WRITE_DEPTH = 4;
  localparam int UPDATE_DEPTH = 2;
  localparam int TICK_BITS = 15;
  localparam logic [TICK_BITS-1:0] EXPIRY_MAX = 15'h3FFE;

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
    logic [TICK_BITS-1:0] deadline;
    logic [31:0] tag;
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
    logic [31:0] tag;
    logic [15:0] sequence_id;
    logic [6:0] index;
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

  // CRC-32 with the IEEE 802.3 polynomial, zero start, most significant bit first
  function automatic logic [31:0] identity_tag(input logic [79:0] identity);
    logic [31:0] remainder;
    remainder = '0;
    for (int bit_index = 79; bit_index >= 0; bit_index--) begin
      if (remainder[31] ^ identity[bit_index]) begin
        remainder = {remainder[30:0], 1'b0} ^ 32'h04C1_1DB7;
      end else begin
        remainder = {remainder[30:0], 1'b0};
      end
    end
    return remainder;
  endfunction

  // the tag as one balanced XOR per bit, from the CRC of each single identity bit
  function automatic logic [31:0][79:0] tag_masks();
    logic [31:0][79:0] masks;
    logic [31:0] column;
    for (int bit_index = 0; bit_index < 80; bit_index++) begin
      column = identity_tag(80'(1) << bit_index);
      for (int tag_bit = 0; tag_bit < 32; tag_bit++) begin
        masks[tag_bit][bit_index] = column[tag_bit];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][79:0] TAG_MASKS = tag_masks();

  function automatic logic [31:0] fast_tag(input logic [79:0] identity);
    logic [31:0] tag;
    for (int tag_bit = 0; tag_bit < 32; tag_bit++) begin
      tag[tag_bit] = ^(identity & TAG_MASKS[tag_bit]);
    end
    return tag;
  endfunction

  // a plain fold keeps the first table read a few gates from the query port; only the low seven
  // bits of the sequence id enter, so 128 consecutive Syncs of one master never share an index
  function automatic logic [6:0] pending_index(input logic [79:0] identity, input logic [15:0] sequence_id);
    logic [95:0] key;
    logic [6:0] folded;
    key = {identity, 9'd0, sequence_id[6:0]};
    folded = '0;
    for (int bit_index = 0; bit_index < 96; bit_index++) begin
      folded[bit_index % 7] = folded[bit_index % 7] ^ key[bit_index];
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

  function automatic logic entry_match(input pending_entry_t entry, input logic [31:0] tag, input logic [15:0] sequence_id, input logic [TICK_BITS-1:0] now);
    return entry.live && entry.tag == tag && entry.sequence_id == sequence_id && alive(entry.deadline, now);
  endfunction

  // first set way of a group, in probe order from the start way
  function automatic logic [1:0] first_way(input logic [3:0] ways, input logic [1:0] start);
    logic [1:0] way;
    way = start;
    for (int step = 3; step >= 0; step--) begin
      if (ways[2'(start + 2'(step))]) begin
        way = 2'(start + 2'(step));
      end
    end
    return way;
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

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_phase <= '0;
      tick <= '0;
      expiry_ticks <= '0;
      deadline_offset <= '0;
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
      deadline_offset <= expiry_ticks + 1'b1;
    end
  end

  // pending table state; slot 0 serves port A and reads table B, slot 1 the reverse
  logic [1:0][127:0] occupied;
  logic [1:0] occupy_set;
  logic [1:0] occupy_clear;
  logic [6:0] occupy_set_slot [2];
  logic [6:0] occupy_clear_slot [2];
  logic [2:0] write_count [2];
  logic [6:0] write_slot [2][WRITE_DEPTH];
  pending_entry_t write_data [2][WRITE_DEPTH];
  logic [1:0] drain;
  pending_entry_t [1:0] pending_read_data;
  logic [1:0] pending_enable;
  logic [1:0] pending_write;
  logic [6:0] pending_address [2];
  pending_entry_t pending_write_data [2];
  logic scrub_check;
  logic pending_axi;
  logic [1:0] pending_axi_go;

  // queries, hashed at the port
  query_t [1:0] incoming;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      incoming[port].port = 1'(port);
      incoming[port].tag = fast_tag(sync_query[port].source_port);
      incoming[port].sequence_id = sync_query[port].sequence_id;
      incoming[port].index = pending_index(sync_query[port].source_port, sync_query[port].sequence_id);
    end
  end

  // lookup slots
  logic [1:0] slot_busy;
  logic [1:0] slot_active;
  logic [1:0] slot_older;
  logic [1:0] slot_reading;
  logic [31:0] slot_tag [2];
  logic [15:0] slot_sequence [2];
  logic [6:0] slot_index [2];
  logic [3:0] slot_todo [2];
  logic [3:0] slot_flags [2];
  logic [1:0] slot_read_way [2];

  logic [1:0] match_now;
  logic [3:0] read_window [2];
  logic [3:0] own_window [2];
  logic [3:0] candidates [2];
  logic [1:0] next_way [2];
  logic [1:0] more;
  logic [1:0] ready;
  logic [1:0] deciding;
  logic [1:0] available;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      match_now[slot] = slot_reading[slot] && entry_match(pending_read_data[1 - slot], slot_tag[slot], slot_sequence[slot], tick);
      read_window[slot] = occupied[1 - slot][{slot_index[slot][6:2], 2'b00} +: 4];
      own_window[slot] = occupied[slot][{slot_index[slot][6:2], 2'b00} +: 4];
      if (occupy_clear[slot] && occupy_clear_slot[slot][6:2] == slot_index[slot][6:2]) begin
        own_window[slot][occupy_clear_slot[slot][1:0]] = 1'b0;
      end
      if (occupy_set[slot] && occupy_set_slot[slot][6:2] == slot_index[slot][6:2]) begin
        own_window[slot][occupy_set_slot[slot][1:0]] = 1'b1;
      end
      candidates[slot] = slot_todo[slot] & read_window[slot];
      next_way[slot] = first_way(candidates[slot], slot_index[slot][1:0]);
      more[slot] = slot_busy[slot] && candidates[slot] != 4'd0;
      ready[slot] = slot_busy[slot] && candidates[slot] == 4'd0;
    end
    for (int slot = 0; slot < 2; slot++) begin
      deciding[slot] = ready[slot] && (!slot_busy[1 - slot] || slot_older[slot] || ready[1 - slot]);
      available[slot] = !slot_busy[slot] || deciding[slot];
    end
  end

  // query queue in arrival order, port A first within a cycle; a query starts
  // straight from the port when nothing waits ahead of it
  query_t query_queue [QUERY_DEPTH];
  query_t head;
  logic [2:0] query_count;
  logic [3:0] write_load [2];
  logic room_one;
  logic room_two;
  logic head_start;
  logic query_pop;
  logic [1:0] direct;
  logic [1:0] slot_start;
  query_t [1:0] start_query;
  logic [2:0] query_base;
  logic [2:0] query_second;
  logic accept_a;
  logic accept_b;

  assign head = query_queue[0];

  // a slot starts only if every write that the busy slots and the scrub may still add fits the queues
  always_comb begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      write_load[table_index] = {1'b0, write_count[table_index]} + {3'b0, slot_busy[0]} + {3'b0, slot_busy[1]} + {3'b0, scrub_check};
    end
  end

  assign room_one = write_load[0] < 4'(WRITE_DEPTH) && write_load[1] < 4'(WRITE_DEPTH);
  assign room_two = write_load[0] < 4'(WRITE_DEPTH - 1) && write_load[1] < 4'(WRITE_DEPTH - 1);
  assign head_start = query_count != 3'd0 && available[head.port] && room_one;
  assign query_pop = head_start;
  assign direct[0] = query_count == 3'd0 && sync_query[0].valid && available[0] && room_one && !pending_axi_go[1];
  assign direct[1] = query_count == 3'd0 && sync_query[1].valid && available[1] && (direct[0] ? room_two : room_one) && !pending_axi_go[0] && (!sync_query[0].valid || direct[0]);

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_start[slot] = direct[slot] || (head_start && head.port == 1'(slot));
      start_query[slot] = direct[slot] ? incoming[slot] : head;
    end
  end

  assign query_base = query_count - {2'b0, query_pop};
  assign accept_a = sync_query[0].valid && !direct[0] && query_base < 3'(QUERY_DEPTH);
  assign query_second = query_base + {2'b0, accept_a};
  assign accept_b = sync_query[1].valid && !direct[1] && query_second < 3'(QUERY_DEPTH);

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
      query_queue[query_base[$clog2(QUERY_DEPTH)-1:0]] <= incoming[0];
    end
    if (accept_b) begin
      query_queue[query_second[$clog2(QUERY_DEPTH)-1:0]] <= incoming[1];
    end
  end

  // window state at the decision: a queued write to a way is newer than the
  // table, and later queue entries newer still
  logic queued_match [2][WRITE_DEPTH];
  logic [3:0] window_match [2];
  logic [1:0] window_found;
  logic [1:0] found_way [2];
  logic [1:0] insert_way [2];
  logic [1:0] has_free;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int index = 0; index < WRITE_DEPTH; index++) begin
        queued_match[slot][index] = entry_match(write_data[1 - slot][index], slot_tag[slot], slot_sequence[slot], tick);
      end
      for (int way = 0; way < 4; way++) begin
        if (slot_reading[slot] && slot_read_way[slot] == 2'(way)) begin
          window_match[slot][way] = match_now[slot];
        end else begin
          window_match[slot][way] = slot_flags[slot][way];
        end
        for (int index = 0; index < WRITE_DEPTH; index++) begin
          if (3'(index) < write_count[1 - slot] && write_slot[1 - slot][index] == {slot_index[slot][6:2], 2'(way)}) begin
            window_match[slot][way] = queued_match[slot][index];
          end
        end
      end
      window_found[slot] = slot_active[slot] && window_match[slot] != 4'd0;
      found_way[slot] = first_way(window_match[slot], slot_index[slot][1:0]);
      insert_way[slot] = first_way(~own_window[slot], slot_index[slot][1:0]);
      has_free[slot] = own_window[slot] != 4'hF;
    end
  end

  // pairing decision; when both slots decide together and hold the same key,
  // the younger pairs with the older one's insert, which is then not written
  logic same_key;
  logic [1:0] want_insert;
  logic [1:0] joins;
  logic [1:0] found;
  logic [1:0] insert;
  logic [1:0] pair_overflow;
  pending_entry_t [1:0] insert_entry;

  assign same_key = slot_tag[0] == slot_tag[1] && slot_sequence[0] == slot_sequence[1];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      want_insert[slot] = deciding[slot] && slot_active[slot] && !window_found[slot] && has_free[slot];
    end
    for (int slot = 0; slot < 2; slot++) begin
      joins[slot] = deciding[slot] && deciding[1 - slot] && !slot_older[slot] && same_key && slot_active[slot] && !window_found[slot] && want_insert[1 - slot];
      found[slot] = deciding[slot] && (window_found[slot] || joins[slot]);
      pair_overflow[slot] = deciding[slot] && slot_active[slot] && !window_found[slot] && !joins[slot] && !has_free[slot];
      insert_entry[slot].live = 1'b1;
      insert_entry[slot].deadline = tick + deadline_offset;
      insert_entry[slot].tag = slot_tag[slot];
      insert_entry[slot].sequence_id = slot_sequence[slot];
    end
    for (int slot = 0; slot < 2; slot++) begin
      insert[slot] = want_insert[slot] && !joins[slot] && !joins[1 - slot];
    end
  end

  // slot registers
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (rst) begin
        slot_busy[slot] <= 1'b0;
        slot_reading[slot] <= 1'b0;
      end else if (slot_start[slot]) begin
        slot_busy[slot] <= 1'b1;
        slot_reading[slot] <= active;
      end else if (deciding[slot]) begin
        slot_busy[slot] <= 1'b0;
        slot_reading[slot] <= 1'b0;
      end else begin
        slot_reading[slot] <= more[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (slot_start[slot]) begin
        slot_active[slot] <= active;
        slot_tag[slot] <= start_query[slot].tag;
        slot_sequence[slot] <= start_query[slot].sequence_id;
        slot_index[slot] <= start_query[slot].index;
        slot_todo[slot] <= active ? ~(4'd1 << start_query[slot].index[1:0]) : 4'd0;
        slot_flags[slot] <= '0;
        slot_read_way[slot] <= start_query[slot].index[1:0];
        if (slot_start[1 - slot]) begin
          slot_older[slot] <= slot == 0;
        end else begin
          slot_older[slot] <= !(slot_busy[1 - slot] && !deciding[1 - slot]);
        end
      end else begin
        if (slot_start[1 - slot] && slot_busy[slot] && !deciding[slot]) begin
          slot_older[slot] <= 1'b1;
        end
        if (slot_reading[slot]) begin
          slot_flags[slot][slot_read_way[slot]] <= match_now[slot];
        end
        if (more[slot]) begin
          slot_read_way[slot] <= next_way[slot];
          slot_todo[slot][next_way[slot]] <= 1'b0;
        end else begin
          slot_todo[slot] <= '0;
        end
        // a queued write that reaches the table after its way was read is taken over here
        if (drain[1 - slot] && write_slot[1 - slot][0][6:2] == slot_index[slot][6:2]) begin
          slot_flags[slot][write_slot[1 - slot][0][1:0]] <= queued_match[slot][0];
        end
      end
    end
  end

  sync_verdict_t [1:0] verdict;

  always_ff @(posedge clk) begin
    if (rst) begin
      verdict <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        verdict[slot].valid <= deciding[slot];
        verdict[slot].selected <= deciding[slot] && !found[slot];
        verdict[slot].duplicate <= found[slot];
      end
    end
  end

  assign sync_verdict = verdict;

  // expiry scrub, alternating between the two tables, only while no query is in flight
  logic [7:0] scrub_pointer;
  logic scrub_table;
  logic [6:0] scrub_address;
  logic quiet;
  logic scrub_go;
  logic scrub_expire;

  assign scrub_table = scrub_pointer[0];
  assign scrub_address = scrub_pointer[7:1];
  assign quiet = slot_busy == 2'b00 && query_count == 3'd0;
  assign scrub_go = !clearing && !scrub_check && !pending_axi && write_count[scrub_table] == 3'd0 && quiet && !sync_query[0].valid && !sync_query[1].valid;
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

  // writes into the queues: a free (by the other slot or the scrub) first, then an insert;
  // entries are written wherever a write is possible and only the count waits for the match
  logic [1:0] free_possible;
  logic [1:0] free_write;
  logic [1:0] insert_possible;
  logic [6:0] free_slot [2];
  logic [6:0] insert_slot [2];

  always_comb begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      free_possible[table_index] = deciding[1 - table_index] || (scrub_check && scrub_table == 1'(table_index));
      free_write[table_index] = (deciding[1 - table_index] && window_found[1 - table_index]) || (scrub_expire && scrub_table == 1'(table_index));
      free_slot[table_index] = scrub_check ? scrub_address : {slot_index[1 - table_index][6:2], found_way[1 - table_index]};
      insert_possible[table_index] = deciding[table_index] && slot_active[table_index];
      insert_slot[table_index] = {slot_index[table_index][6:2], insert_way[table_index]};
    end
  end

  // indirect access to the pending tables, only while the pairing engine is quiet and never
  // to the entry that the scrub may free; a query that arrives with it for the same table
  // waits in the queue for one cycle, which keeps mem_ready independent of the query ports

  assign pending_axi = mem_req.valid && mem_req.table_id[2:1] == 2'b01;

  always_comb begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      pending_axi_go[table_index] = pending_axi && mem_req.table_id[0] == 1'(table_index) && !clearing && write_count[table_index] == 3'd0 && quiet && !(scrub_check && scrub_table == 1'(table_index) && scrub_address == mem_req.index);
    end
  end

  // write queues; occupancy follows a cycle later, and the own window above sees it at once
  logic [2:0] write_base [2];

  always_comb begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      write_base[table_index] = write_count[table_index] - {2'b0, drain[table_index]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count[0] <= '0;
      write_count[1] <= '0;
      occupy_set <= '0;
      occupy_clear <= '0;
      occupied <= '0;
    end else begin
      for (int table_index = 0; table_index < 2; table_index++) begin
        write_count[table_index] <= write_base[table_index] + {2'b0, free_write[table_index]} + {2'b0, insert[table_index]};
        occupy_set[table_index] <= insert[table_index];
        occupy_clear[table_index] <= free_write[table_index];
        for (int index = 0; index < 128; index++) begin
          if (pending_axi_go[table_index] && mem_req.write && mem_req.index == 7'(index)) begin
            occupied[table_index][index] <= mem_req.wdata[63];
          end else if (occupy_set[table_index] && occupy_set_slot[table_index] == 7'(index)) begin
            occupied[table_index][index] <= 1'b1;
          end else if (occupy_clear[table_index] && occupy_clear_slot[table_index] == 7'(index)) begin
            occupied[table_index][index] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      occupy_set_slot[table_index] <= insert_slot[table_index];
      occupy_clear_slot[table_index] <= free_slot[table_index];
      if (drain[table_index]) begin
        for (int index = 0; index < WRITE_DEPTH - 1; index++) begin
          write_slot[table_index][index] <= write_slot[table_index][index + 1];
          write_data[table_index][index] <= write_data[table_index][index + 1];
        end
      end
      if (free_possible[table_index]) begin
        write_slot[table_index][2'(write_base[table_index])] <= free_slot[table_index];
        write_data[table_index][2'(write_base[table_index])] <= '0;
      end
      if (insert_possible[table_index]) begin
        write_slot[table_index][2'(write_base[table_index] + {2'b0, free_write[table_index]})] <= insert_slot[table_index];
        write_data[table_index][2'(write_base[table_index] + {2'b0, free_write[table_index]})] <= insert_entry[table_index];
      end
    end
  end

  // pending table ports: clear, lookup reads, queued writes, indirect access, scrub
  logic [1:0] read_issue;
  logic [6:0] read_address [2];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      read_issue[slot] = (slot_start[slot] && active) || more[slot];
      read_address[slot] = slot_start[slot] ? start_query[slot].index : {slot_index[slot][6:2], next_way[slot]};
    end
  end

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
      end else if (read_issue[1 - table_index]) begin
        pending_enable[table_index] = 1'b1;
        pending_address[table_index] = read_address[1 - table_index];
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

    // offset and its square, ahead of the table; the message fields come from registers of the receive path
    logic m1_valid;
    logic m1_saturate;
    logic m1_negative;
    logic [2:0] m1_seconds;
    logic signed [33:0] m1_nanoseconds;
    logic [15:0] m1_frac;
    logic signed [64:0] m1_adjust;
    logic [48:0] seconds_difference;

    assign seconds_difference = {1'b0, rx_msg[path].ingress_time.sec} - {1'b0, rx_msg[path].body_timestamp[79:32]};

    always_ff @(posedge clk) begin
      if (rst) begin
        m1_valid <= 1'b0;
      end else begin
        m1_valid <= sync_accept;
      end
    end

    always_ff @(posedge clk) begin
      m1_saturate <= !(seconds_difference[48:2] == '0 || (seconds_difference[48:2] == '1 && seconds_difference[1:0] != 2'b00));
      m1_negative <= seconds_difference[48];
      m1_seconds <= seconds_difference[2:0];
      m1_nanoseconds <= $signed({4'b0, rx_msg[path].ingress_time.ns}) - $signed({2'b0, rx_msg[path].body_timestamp[31:0]});
      m1_frac <= rx_msg[path].ingress_time.frac[31:16];
      m1_adjust <= $signed({rx_msg[path].correction[63], rx_msg[path].correction}) + $signed({33'b0, link_delay[path]});
    end

    logic m3_valid;
    logic m3_saturate;
    logic m3_negative;
    logic signed [65:0] m3_total;
    logic signed [65:0] seconds_term;

    always_comb begin
      case (m1_seconds)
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
        m3_valid <= m1_valid;
      end
    end

    always_ff @(posedge clk) begin
      m3_saturate <= m1_saturate;
      m3_negative <= m1_negative;
      m3_total <= 66'($signed({m1_nanoseconds, m1_frac})) - 66'(m1_adjust) + seconds_term;
    end

    logic m5_valid;
    logic signed [31:0] m5_offset;
    logic signed [49:0] whole_ns;
    logic offset_high;
    logic offset_low;

    assign whole_ns = m3_total[65:16];
    assign offset_high = (m3_saturate && !m3_negative) || (!m3_saturate && !whole_ns[49] && whole_ns[48:31] != '0);
    assign offset_low = (m3_saturate && m3_negative) || (!m3_saturate && whole_ns[49] && whole_ns[48:31] != '1);

    always_ff @(posedge clk) begin
      if (rst) begin
        m5_valid <= 1'b0;
      end else begin
        m5_valid <= m3_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (offset_high) begin
        m5_offset <= 32'sh7FFF_FFFF;
      end else if (offset_low) begin
        m5_offset <= 32'sh8000_0000;
      end else begin
        m5_offset <= whole_ns[31:0];
      end
    end

    // square by four 32 x 8 products, high byte first, each added a cycle
    // after it is formed, so a path takes a Sync at most every sixth cycle
    logic square_busy;
    logic [2:0] square_step;
    logic [31:0] square_magnitude;
    logic [7:0] square_byte;
    logic [39:0] square_product;
    logic [63:0] square_sum;
    logic signed [31:0] square_offset;
    logic m7_valid;

    always_ff @(posedge clk) begin
      if (rst) begin
        square_busy <= 1'b0;
        square_step <= '0;
        m7_valid <= 1'b0;
      end else begin
        m7_valid <= square_busy && square_step == 3'd4;
        if (m5_valid) begin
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

    always_comb begin
      case (square_step)
        3'd0: square_byte = square_magnitude[31:24];
        3'd1: square_byte = square_magnitude[23:16];
        3'd2: square_byte = square_magnitude[15:8];
        default: square_byte = square_magnitude[7:0];
      endcase
    end

    always_ff @(posedge clk) begin
      if (m5_valid) begin
        square_magnitude <= m5_offset[31] ? 32'd0 - m5_offset : m5_offset;
        square_sum <= '0;
        square_offset <= m5_offset;
      end else if (square_busy) begin
        square_product <= square_magnitude * square_byte;
        if (square_step != 3'd0) begin
          square_sum <= {square_sum[55:0], 8'd0} + {24'd0, square_product};
        end
      end
    end

    // results wait beside their identities; a second result waits in the square
    // registers, which no new Sync can reach while two are held
    update_t number_head;
    logic [1:0] number_count;
    logic [1:0] number_base;
    update_t number_next;

    assign number_base = number_count - {1'b0, update_done};

    always_comb begin
      number_next.offset = square_offset;
      number_next.offset_short = square_offset[23:0];
      if (!square_offset[31] && square_offset[30:23] != '0) begin
        number_next.offset_short = 24'sh7F_FFFF;
      end
      if (square_offset[31] && square_offset[30:23] != '1) begin
        number_next.offset_short = 24'sh80_0000;
      end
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
      if ((m7_valid && number_base == 2'd0) || (update_done && number_count == 2'd2)) begin
        number_head <= number_next;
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
    assign current = number_head;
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
      table_write_data = {entry[255:81], 1'b1, current_identity};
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
  logic [2:0] overflow_new;
  logic [4:0] overflow_total;
  logic [3:0] paired_backlog;
  logic [4:0] paired_total;

  assign overflow_new = {2'b0, pair_overflow[0]} + {2'b0, pair_overflow[1]} + {2'b0, stats_overflow[0]} + {2'b0, stats_overflow[1]};
  assign overflow_total = {1'b0, overflow_backlog} + {2'b0, overflow_new};
  assign paired_total = {1'b0, paired_backlog} + {4'b0, found[0]} + {4'b0, found[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_backlog <= '0;
      paired_backlog <= '0;
      core_events <= '0;
    end else begin
      if (overflow_total == 5'd0) begin
        overflow_backlog <= '0;
      end else if (overflow_total > 5'd16) begin
        overflow_backlog <= 4'd15;
      end else begin
        overflow_backlog <= 4'(overflow_total - 5'd1);
      end
      if (paired_total == 5'd0) begin
        paired_backlog <= '0;
      end else if (paired_total > 5'd16) begin
        paired_backlog <= 4'd15;
      end else begin
        paired_backlog <= 4'(paired_total - 5'd1);
      end
      core_events.stats_overflow <= overflow_total != 5'd0;
      core_events.sync_paired <= paired_total != 5'd0;
      core_events.sync_expired <= scrub_expire;
      core_events.link_delay_update <= 1'b0;
    end
  end

endmodule
