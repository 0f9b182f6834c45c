module atoll_rx_path
  import atoll_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic close,
  input  logic core_ready,
  input  logic port_enable,
  input  logic rd_valid,
  input  logic [RX_ENTRY_WIDTH-1:0] rd_data,
  output logic rd_ready,
  input  logic rd_open,
  input  logic arrival,
  input  logic [RX_TAP_WIDTH-1:0] arrival_data,
  input  logic drop_toggle,
  input  local_time_t time_now,
  input  increment_t increment,
  input  logic [15:0] cycle_count,
  input  logic time_valid,
  input  logic [31:0] ingress_comp,
  input  logic [31:0] link_delay,
  output frame_word_t fab_word,
  output logic [79:0] fab_ts,
  output logic [31:0] fab_link_delay,
  output logic [3:0] fab_flags,
  output logic fab_valid,
  input  logic fab_ready,
  output sync_query_t sync_query,
  input  sync_verdict_t sync_verdict,
  output ptp_rx_msg_t rx_msg,
  output port_events_t events
);

  // buffer entry as written by the receive front end
  typedef struct packed {
    logic start;
    logic lane4;
    logic [15:0] count;
    logic end_mark;
    logic [3:0] end_lane;
    logic error;
    logic overflow;
    logic [63:0] data;
  } rx_entry_t;

  typedef struct packed {
    frame_word_t word;
    logic first;
    logic overflow;
    logic drop;
    logic lost;
    logic [3:0] tag;
  } stage_word_t;

  typedef struct packed {
    logic [3:0] tag;
    logic bad;
    local_time_t start_time;
  } start_time_t;

  typedef struct packed {
    frame_word_t word;
    logic [79:0] ts;
    logic [31:0] link_delay;
    logic [3:0] flags;
  } out_word_t;

  // the count is taken on average one receive cycle and one and a half core cycles before
  // the rx_clk edge that samples /S/, so that delay is added back to the converted time
  localparam logic [62:0] SAMPLE_DELAY = 63'h0000_0003_E4B1_8117;
  localparam logic [62:0] LANE4_DELAY = 63'h0000_0001_47AE_147B;
  localparam logic [30:0] BILLION_NS = 31'd1_000_000_000;
  localparam logic [29:0] LAST_NS = 30'd999_999_999;
  localparam int AGE_WIDTH = 6;
  localparam int PRODUCT_WIDTH = $bits(increment_t) + AGE_WIDTH;
  localparam logic [3:0] VERDICT_WAIT = 4'd8;
  localparam logic SYNC_PORT = PORT == PORT_A || PORT == PORT_B;

  function automatic logic [2*PRODUCT_WIDTH-1:0] compress_product(
    input logic [PRODUCT_WIDTH-1:0] a,
    input logic [PRODUCT_WIDTH-1:0] b,
    input logic [PRODUCT_WIDTH-1:0] c
  );
    logic [PRODUCT_WIDTH-1:0] sum;
    logic [PRODUCT_WIDTH-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

  function automatic logic [125:0] compress_time(
    input logic [62:0] a,
    input logic [62:0] b,
    input logic [62:0] c
  );
    logic [62:0] sum;
    logic [62:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

  function automatic logic [61:0] compress_ns(
    input logic [30:0] a,
    input logic [30:0] b,
    input logic [30:0] c
  );
    logic [30:0] sum;
    logic [30:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

  function automatic logic [7:0] keep_mask(input logic [3:0] bytes);
    return 8'((9'd1 << bytes) - 9'd1);
  endfunction

  logic flush;

  assign flush = !rd_open;

  // start count conversion, stage 1: age times increment, left in carry-save form
  logic arrival_start;
  logic age_out_of_range;
  logic [AGE_WIDTH-1:0] age_low;
  logic [3:0] arrival_tag;
  logic [AGE_WIDTH-1:0][PRODUCT_WIDTH-1:0] partial;
  logic [2*PRODUCT_WIDTH-1:0] level1_low;
  logic [2*PRODUCT_WIDTH-1:0] level1_high;
  logic [2*PRODUCT_WIDTH-1:0] level2;
  logic [2*PRODUCT_WIDTH-1:0] level3;
  logic convert_valid;
  logic [3:0] convert_tag;
  logic convert_bad;
  logic convert_lane4;
  logic [62:0] base_offset;
  logic [PRODUCT_WIDTH-1:0] convert_sum;
  logic [PRODUCT_WIDTH-1:0] convert_carry;

  assign arrival_start = arrival && arrival_data[RX_TAP_WIDTH-1];

  // the age counts up to the cycle in which stage 2 reads time_now, and only its low bits
  // feed the product
  assign age_out_of_range = cycle_count - arrival_data[15:0] + 16'd1 >= 16'(1 << AGE_WIDTH);
  assign age_low = cycle_count[AGE_WIDTH-1:0] - arrival_data[AGE_WIDTH-1:0] + AGE_WIDTH'(1);

  always_comb begin
    for (int i = 0; i < AGE_WIDTH; i++) begin
      partial[i] = age_low[i] ? PRODUCT_WIDTH'(increment) << i : '0;
    end
  end

  assign level1_low = compress_product(partial[0], partial[1], partial[2]);
  assign level1_high = compress_product(partial[3], partial[4], partial[5]);
  assign level2 = compress_product(level1_low[2*PRODUCT_WIDTH-1:PRODUCT_WIDTH], level1_low[PRODUCT_WIDTH-1:0],
                                   level1_high[2*PRODUCT_WIDTH-1:PRODUCT_WIDTH]);
  assign level3 = compress_product(level2[2*PRODUCT_WIDTH-1:PRODUCT_WIDTH], level2[PRODUCT_WIDTH-1:0],
                                   level1_high[PRODUCT_WIDTH-1:0]);

  always_ff @(posedge clk) begin
    convert_tag <= arrival_tag;
    convert_bad <= age_out_of_range;
    convert_lane4 <= arrival_data[RX_TAP_WIDTH-2];
    base_offset <= SAMPLE_DELAY + {{15{ingress_comp[31]}}, ingress_comp, 16'd0};
    convert_sum <= level3[2*PRODUCT_WIDTH-1:PRODUCT_WIDTH];
    convert_carry <= level3[PRODUCT_WIDTH-1:0];

    if (rst || flush) begin
      convert_valid <= 1'b0;
      arrival_tag <= '0;
    end else begin
      convert_valid <= arrival_start;
      if (arrival_start) begin
        arrival_tag <= arrival_tag + 1'b1;
      end
    end
  end

  // stage 2: now + offset - product, added up to the nanosecond
  logic [62:0] now_fine;
  logic [125:0] merge1;
  logic [125:0] merge2;
  logic [125:0] merge3;
  logic [32:0] fraction_sum;
  logic wrap_valid;
  logic [3:0] wrap_tag;
  logic wrap_bad;
  logic [31:0] wrap_fraction;
  logic wrap_carry_in;
  logic [30:0] wrap_high_sum;
  logic [30:0] wrap_high_carry;
  logic [47:0] wrap_sec;

  assign now_fine = {1'b0, time_now.ns, time_now.frac};

  // subtracting the two product vectors adds their complements plus one each
  assign merge1 = compress_time(now_fine, base_offset, ~{{(63-PRODUCT_WIDTH){1'b0}}, convert_sum});
  assign merge2 = compress_time(merge1[125:63], merge1[62:0] | 63'd1,
                                ~{{(63-PRODUCT_WIDTH){1'b0}}, convert_carry});
  assign merge3 = compress_time(merge2[125:63], merge2[62:0] | 63'd1, convert_lane4 ? LANE4_DELAY : 63'd0);

  // the pair is registered before the fraction is added, because local time arrives from across the die
  logic merged_valid;
  logic [3:0] merged_tag;
  logic merged_bad;
  logic [125:0] merged;
  logic [47:0] merged_sec;

  always_ff @(posedge clk) begin
    merged_tag <= convert_tag;
    merged_bad <= convert_bad;
    merged <= merge3;
    merged_sec <= time_now.sec;

    if (rst || flush) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= convert_valid;
    end
  end

  assign fraction_sum = {1'b0, merged[94:63]} + {1'b0, merged[31:0]};

  always_ff @(posedge clk) begin
    wrap_tag <= merged_tag;
    wrap_bad <= merged_bad;
    wrap_fraction <= fraction_sum[31:0];
    wrap_carry_in <= fraction_sum[32];
    wrap_high_sum <= merged[125:95];
    wrap_high_carry <= merged[62:32];
    wrap_sec <= merged_sec;

    if (rst || flush) begin
      wrap_valid <= 1'b0;
    end else begin
      wrap_valid <= merged_valid;
    end
  end

  // stage 3: nanoseconds wrapped into the second, sign in bit 30
  logic [61:0] below_parts;
  logic [61:0] above_parts;
  logic [30:0] ns_same;
  logic [29:0] ns_below;
  logic [30:0] ns_above;
  logic [47:0] sec_below;
  logic [47:0] sec_above;
  start_time_t converted;

  assign below_parts = compress_ns(wrap_high_sum, wrap_high_carry, BILLION_NS);
  assign above_parts = compress_ns(wrap_high_sum, wrap_high_carry, -BILLION_NS);
  assign ns_same = wrap_high_sum + wrap_high_carry + 31'(wrap_carry_in);
  assign ns_below = 30'(below_parts[61:31] + below_parts[30:0] + 31'(wrap_carry_in));
  assign ns_above = above_parts[61:31] + above_parts[30:0] + 31'(wrap_carry_in);
  assign sec_below = wrap_sec - 48'd1;
  assign sec_above = wrap_sec + 48'd1;

  always_comb begin
    converted.tag = wrap_tag;
    converted.bad = wrap_bad;
    converted.start_time.frac = wrap_fraction;
    if (ns_same[30]) begin
      converted.start_time.sec = sec_below;
      converted.start_time.ns = ns_below;
    end else if (!ns_above[30]) begin
      converted.start_time.sec = sec_above;
      converted.start_time.ns = ns_above[29:0];
    end else begin
      converted.start_time.sec = wrap_sec;
      converted.start_time.ns = ns_same[29:0];
    end
  end

  // converted start times, in arrival order
  // a start that finds the queue full gets no time, and its frame ends in error
  start_time_t [1:0] queue;
  logic [1:0] queue_valid;
  logic [3:0] done_tag;
  logic push;
  logic pop;

  assign push = wrap_valid;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      queue_valid <= '0;
      done_tag <= '0;
    end else begin
      if (push) begin
        done_tag <= done_tag + 1'b1;
      end

      if (pop) begin
        queue[0] <= queue[1];
        queue_valid[0] <= queue_valid[1];
        queue_valid[1] <= 1'b0;
        if (push && queue_valid[1]) begin
          queue[1] <= converted;
          queue_valid[1] <= 1'b1;
        end else if (push) begin
          queue[0] <= converted;
          queue_valid[0] <= 1'b1;
        end
      end else if (push && !queue_valid[0]) begin
        queue[0] <= converted;
        queue_valid[0] <= 1'b1;
      end else if (push && !queue_valid[1]) begin
        queue[1] <= converted;
        queue_valid[1] <= 1'b1;
      end
    end
  end

  // realignment of entries into fabric words
  rx_entry_t entry;
  logic frame_open;
  logic frame_lane4;
  logic frame_first_entry;
  logic frame_drop;
  logic frame_started;
  logic frame_cut;
  logic second_half;
  logic [31:0] held_half;
  logic [3:0] frame_tag;
  logic [3:0] read_tag;
  logic [3:0] high_lane;
  logic lane4_first;
  logic lane4_later;
  logic two_words;
  logic [1:0] entry_words;
  logic terminate;
  logic emit;
  logic consume;
  stage_word_t emitted;
  logic hold_free;

  assign entry = rx_entry_t'(rd_data);
  assign high_lane = entry.end_mark ? entry.end_lane : 4'd8;
  assign lane4_first = frame_lane4 && frame_first_entry;
  assign lane4_later = frame_lane4 && !frame_first_entry;
  assign two_words = lane4_later && entry.end_mark && high_lane > 4'd4;
  assign terminate = frame_open && (frame_cut || flush);

  always_comb begin
    if (!frame_open) begin
      entry_words = 2'd0;
    end else if (!frame_lane4) begin
      entry_words = 2'd1;
    end else if (lane4_first) begin
      entry_words = {1'b0, entry.end_mark};
    end else begin
      entry_words = two_words ? 2'd2 : 2'd1;
    end
  end

  always_comb begin
    emitted = '0;
    emitted.first = !frame_started;
    emitted.drop = frame_drop;
    emitted.tag = frame_tag;
    emitted.lost = flush;

    if (terminate) begin
      emitted.word.last = 1'b1;
      emitted.word.error = 1'b1;
    end else if (!frame_lane4) begin
      emitted.word.data = entry.data;
      emitted.word.keep = keep_mask(high_lane);
      emitted.word.last = entry.end_mark;
    end else if (lane4_first || second_half) begin
      emitted.word.data = {32'd0, entry.data[63:32]};
      emitted.word.keep = keep_mask(high_lane > 4'd4 ? high_lane - 4'd4 : 4'd0);
      emitted.word.last = 1'b1;
    end else begin
      emitted.word.data = {entry.data[31:0], held_half};
      emitted.word.keep = keep_mask(entry.end_mark && !two_words ? high_lane + 4'd4 : 4'd8);
      emitted.word.last = entry.end_mark && !two_words;
    end

    if (!terminate && emitted.word.last) begin
      emitted.word.error = entry.error;
      emitted.overflow = entry.overflow;
    end
  end

  always_comb begin
    emit = 1'b0;
    consume = 1'b0;
    if (terminate) begin
      emit = frame_started && !frame_drop && hold_free;
    end else if (rd_valid) begin
      if (entry_words == 2'd0) begin
        consume = 1'b1;
      end else if (hold_free) begin
        emit = 1'b1;
        consume = entry_words == 2'd1 || second_half;
      end
    end
  end

  assign rd_ready = consume;

  always_ff @(posedge clk) begin
    if (consume) begin
      held_half <= entry.data[63:32];
    end

    if (rst) begin
      frame_open <= 1'b0;
      frame_lane4 <= 1'b0;
      frame_first_entry <= 1'b0;
      frame_drop <= 1'b0;
      frame_started <= 1'b0;
      frame_cut <= 1'b0;
      second_half <= 1'b0;
      frame_tag <= '0;
      read_tag <= '0;
    end else if (terminate) begin
      frame_cut <= 1'b1;
      second_half <= 1'b0;
      if (emit || frame_drop || !frame_started) begin
        frame_open <= 1'b0;
        frame_cut <= 1'b0;
      end
      if (flush) begin
        read_tag <= '0;
      end
    end else if (flush) begin
      second_half <= 1'b0;
      read_tag <= '0;
    end else begin
      if (emit) begin
        frame_started <= 1'b1;
      end

      if (emit && !consume) begin
        second_half <= 1'b1;
      end

      if (consume) begin
        second_half <= 1'b0;
        if (entry.start) begin
          frame_open <= 1'b1;
          frame_lane4 <= entry.lane4;
          frame_first_entry <= 1'b1;
          frame_drop <= !(port_enable && core_ready);
          frame_started <= 1'b0;
          frame_tag <= read_tag;
          read_tag <= read_tag + 1'b1;
        end else if (entry.end_mark) begin
          frame_open <= 1'b0;
        end else begin
          frame_first_entry <= 1'b0;
        end
      end
    end
  end

  // the parser watches each word as it enters the word stage, and its fields lag the word by
  // one cycle, so a last word stays there at least one cycle and a new frame's first word
  // holds off the Sync query for one cycle
  ptp_info_t info;
  logic parse_valid;
  logic parse_first;

  assign parse_valid = emit && !frame_drop;

  atoll_parser u_parser (
    .clk(clk),
    .rst(rst),
    .word_valid(parse_valid),
    .word(emitted.word),
    .info(info)
  );

  // word stage
  // a first word waits for its start time, a last word for the parser and the verdict
  stage_word_t hold;
  logic hold_valid;
  logic hold_settled;
  logic hold_go;
  logic hold_send;
  logic up_ready;
  logic [3:0] tag_done_distance;
  logic [3:0] tag_head_distance;
  logic time_match;
  logic time_missing;
  logic time_stale;
  logic time_ready;
  logic word_lost;
  local_time_t frame_time;
  logic frame_lost;
  logic [47:0] rounded_sec;
  logic [29:0] rounded_ns;

  assign tag_done_distance = done_tag - hold.tag;
  assign tag_head_distance = hold.tag - queue[0].tag;
  assign time_match = queue_valid[0] && tag_head_distance == 4'd0;
  assign time_stale = queue_valid[0] && tag_head_distance != 4'd0 && !tag_head_distance[3];
  assign time_missing = !time_match && tag_done_distance != 4'd0 && !tag_done_distance[3];
  assign time_ready = !hold.first || ((hold.lost || flush || time_match || time_missing) && !time_stale);
  assign word_lost = hold.first ? hold.lost || flush || !time_match || queue[0].bad : frame_lost;
  assign pop = hold_valid && hold.first && (time_stale || (hold_go && time_match));

  always_comb begin
    rounded_sec = queue[0].start_time.sec;
    rounded_ns = queue[0].start_time.ns;
    if (queue[0].start_time.frac[31]) begin
      if (queue[0].start_time.ns == LAST_NS) begin
        rounded_sec = queue[0].start_time.sec + 48'd1;
        rounded_ns = '0;
      end else begin
        rounded_ns = queue[0].start_time.ns + 30'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hold_go && hold.first) begin
      frame_time <= queue[0].start_time;
    end

    if (rst) begin
      frame_lost <= 1'b0;
    end else if (hold_go && hold.first) begin
      frame_lost <= word_lost;
    end
  end

  // the last word of a queried Sync waits a few cycles at most for the verdict, unless the
  // frame ends in error and its flags do not matter
  logic sync_frame;
  logic frame_active;
  logic query_due;
  logic query_sent;
  logic verdict_seen;
  logic verdict_now;
  logic verdict_selected;
  logic verdict_duplicate;
  logic [3:0] verdict_timer;
  logic verdict_ready;

  assign sync_frame = SYNC_PORT && info.header_done && info.is_ptp && info.msg_type == MSG_SYNC && !frame_lost;
  assign query_due = sync_frame && frame_active && !parse_first && !query_sent;
  assign verdict_now = query_sent && !verdict_seen && sync_verdict.valid;
  assign verdict_ready = !sync_frame || verdict_seen || verdict_now || (query_sent && verdict_timer == VERDICT_WAIT);

  always_ff @(posedge clk) begin
    if (verdict_now) begin
      verdict_selected <= sync_verdict.selected;
      verdict_duplicate <= sync_verdict.duplicate;
    end

    if (rst) begin
      parse_first <= 1'b0;
      frame_active <= 1'b0;
      query_sent <= 1'b0;
      verdict_seen <= 1'b0;
      verdict_timer <= '0;
    end else begin
      parse_first <= parse_valid && emitted.first;

      if (parse_valid && emitted.first) begin
        frame_active <= 1'b1;
      end else if (hold_send && hold.word.last) begin
        frame_active <= 1'b0;
      end

      if (parse_first) begin
        query_sent <= 1'b0;
        verdict_seen <= 1'b0;
        verdict_timer <= '0;
      end else begin
        if (query_due) begin
          query_sent <= 1'b1;
        end
        if (verdict_now) begin
          verdict_seen <= 1'b1;
        end
        if (query_sent && !verdict_seen && verdict_timer != VERDICT_WAIT) begin
          verdict_timer <= verdict_timer + 1'b1;
        end
      end
    end
  end

  // the query leaves without a register because the verdict must be back before the last
  // word of a 66-byte lane-4 Sync is due
  always_comb begin
    sync_query.valid = query_due;
    sync_query.source_port = info.source_port;
    sync_query.sequence_id = info.sequence_id;
    sync_query.ingress_time = frame_time;
  end

  // flags and error mark with the last word
  logic flag_event;
  logic flag_pdelay;
  logic flag_selected;
  logic flag_duplicate;
  logic last_error;
  out_word_t out_next;

  assign flag_event = info.header_done && info.is_ptp && info.is_event;
  assign flag_pdelay = info.header_done && info.is_ptp
                       && (info.msg_type == MSG_PDELAY_REQ || info.msg_type == MSG_PDELAY_RESP
                           || info.msg_type == MSG_PDELAY_RESP_FOLLOW_UP);
  assign flag_selected = sync_frame && (verdict_seen ? verdict_selected : verdict_now && sync_verdict.selected);
  assign flag_duplicate = sync_frame && (verdict_seen ? verdict_duplicate : verdict_now && sync_verdict.duplicate);
  assign last_error = hold.word.error || word_lost || (flag_event && !time_valid);

  always_comb begin
    out_next.word = hold.word;
    out_next.word.error = hold.word.last && last_error;
    out_next.ts = {rounded_sec, 2'b00, rounded_ns};
    out_next.link_delay = link_delay;
    out_next.flags = hold.word.last ? {flag_duplicate, flag_selected, flag_pdelay, flag_event} : 4'd0;
  end

  assign hold_go = hold_valid && time_ready
                   && (!hold.word.last || hold.drop || (hold_settled && (verdict_ready || last_error)))
                   && (hold.drop || up_ready);
  assign hold_send = hold_go && !hold.drop;
  assign hold_free = !hold_valid || hold_go;

  always_ff @(posedge clk) begin
    if (hold_free) begin
      hold <= emitted;
    end else if (flush) begin
      hold.lost <= 1'b1;
    end

    if (rst) begin
      hold_valid <= 1'b0;
      hold_settled <= 1'b0;
    end else begin
      hold_settled <= !hold_free;
      if (hold_free) begin
        hold_valid <= emit;
      end
    end
  end

  // message report at the frame's end
  always_comb begin
    rx_msg.valid = hold_send && hold.word.last && info.header_done && info.is_ptp;
    rx_msg.msg_type = info.msg_type;
    rx_msg.domain = info.domain;
    rx_msg.two_step = info.two_step;
    rx_msg.correction = info.correction;
    rx_msg.source_port = info.source_port;
    rx_msg.sequence_id = info.sequence_id;
    rx_msg.body_timestamp = info.body_timestamp;
    rx_msg.requesting_port = info.requesting_port;
    rx_msg.ingress_time = frame_time;
    rx_msg.frame_error = last_error;
  end

  // fabric output register with skid buffer
  out_word_t out_word;
  out_word_t skid_word;
  logic out_valid;
  logic skid_valid;
  logic out_fire;
  logic out_free;

  assign fab_valid = out_valid && !close && core_ready;
  assign out_fire = fab_valid && fab_ready;
  assign out_free = !out_valid || out_fire;
  assign up_ready = !skid_valid;

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_word <= out_next;
    end

    if (out_free && (skid_valid || hold_send)) begin
      out_word <= skid_valid ? skid_word : out_next;
    end

    if (rst) begin
      out_word.word.last <= 1'b0;
      out_word.word.error <= 1'b0;
      out_word.flags <= '0;
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid || hold_send;
      skid_valid <= 1'b0;
    end else if (hold_send) begin
      skid_valid <= 1'b1;
    end
  end

  assign fab_word = out_word.word;
  assign fab_ts = out_word.ts;
  assign fab_link_delay = out_word.link_delay;
  assign fab_flags = out_word.flags;

  // counters
  // the front's toggle returns to zero in a receive reset, which also closes the buffer
  logic drop_toggle_core;
  logic drop_toggle_seen;

  atoll_sync u_drop_sync (
    .clk(clk),
    .d(drop_toggle),
    .q(drop_toggle_core)
  );

  always_ff @(posedge clk) begin
    drop_toggle_seen <= drop_toggle_core;
    events <= '0;
    if (!rst) begin
      events.rx_frame <= hold_send && hold.word.last;
      events.rx_event <= hold_send && hold.word.last && flag_event;
      events.rx_overflow <= hold_send && hold.word.last && hold.overflow;
      events.rx_dropped <= rd_open && drop_toggle_core != drop_toggle_seen;
    end
  end

endmodule
