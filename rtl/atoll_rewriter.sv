module atoll_rewriter
  import atoll_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic close,
  input  logic core_ready,
  input  logic port_enable,
  input  logic tx_reset,
  input  frame_word_t fab_word,
  input  logic [79:0] fab_ts,
  input  logic [31:0] fab_link_delay,
  input  logic fab_valid,
  output logic fab_ready,
  input  engine_word_t engine_word,
  output logic engine_ready,
  output egress_report_t egress_report,
  input  local_time_t time_now,
  input  logic time_valid,
  input  slot_ref_t slot_ref,
  input  logic [31:0] egress_comp,
  output logic wr_valid,
  output logic [TX_ENTRY_WIDTH-1:0] wr_data,
  input  logic wr_ready,
  input  logic wr_open,
  input  logic [$clog2(ELASTIC_DEPTH+1)-1:0] wr_free,
  output port_events_t events
);

  // entry fields, shared with the formatter
  localparam int SIZE_LSB = 64;
  localparam int LAST_BIT = 67;
  localparam int ABORT_BIT = 68;
  localparam int START_BIT = 69;
  localparam int SLOT_LSB = 70;

  // fixed latency in slots, and the parser's output delay after the word it sees
  localparam logic [15:0] LATENCY_SLOTS = 16'd16;
  localparam int PARSER_LAG = 2;
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_INDEX = $clog2(QUEUE_DEPTH);

  // a word must be in the buffer 6 slots (3 transmit cycles) before the edge that reads it:
  // one cycle for the phase of the write, two for the pointer synchronizer. a metastable
  // extra cycle is not covered, and then the formatter ends the frame with /E/ itself.
  localparam logic [15:0] START_MARGIN = 16'd6;

  localparam logic [31:0] CRC_POLY = 32'hEDB8_8320;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
  localparam logic [31:0] NS_PER_SECOND = 32'd1_000_000_000;

  // CRC-32 in reflected form, data in wire order (bit 0 of byte 0 first)
  function automatic logic [31:0] crc_data_step(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 64; i++) begin
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? CRC_POLY : 32'd0);
    end
    return value;
  endfunction

  function automatic logic [31:0] crc_zero_bits(input logic [31:0] crc, input int count);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < count; i++) begin
      value = (value >> 1) ^ (value[0] ? CRC_POLY : 32'd0);
    end
    return value;
  endfunction

  // undoes zero bits appended after a message
  function automatic logic [31:0] crc_remove_bits(input logic [31:0] crc, input int count);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < count; i++) begin
      value = ((value ^ (value[31] ? CRC_POLY : 32'd0)) << 1) | {31'd0, value[31]};
    end
    return value;
  endfunction

  localparam logic [31:0] CRC_INIT_WORD = crc_zero_bits(CRC_INIT, 64);

  // the CRC steps are linear, so each is kept as one row mask per output bit, which
  // becomes a balanced XOR tree instead of a 64-deep chain of shifts
  function automatic logic [31:0][31:0] zero_rows(input int count);
    logic [31:0][31:0] rows;
    logic [31:0] column;
    for (int j = 0; j < 32; j++) begin
      column = crc_zero_bits(32'd1 << j, count);
      for (int i = 0; i < 32; i++) begin
        rows[i][j] = column[i];
      end
    end
    return rows;
  endfunction

  function automatic logic [31:0][31:0] remove_rows(input int count);
    logic [31:0][31:0] rows;
    logic [31:0] column;
    for (int j = 0; j < 32; j++) begin
      column = crc_remove_bits(32'd1 << j, count);
      for (int i = 0; i < 32; i++) begin
        rows[i][j] = column[i];
      end
    end
    return rows;
  endfunction

  function automatic logic [31:0][63:0] data_rows();
    logic [31:0][63:0] rows;
    logic [31:0] column;
    for (int j = 0; j < 64; j++) begin
      column = crc_data_step(32'd0, 64'd1 << j);
      for (int i = 0; i < 32; i++) begin
        rows[i][j] = column[i];
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][31:0] ZERO_WORD_ROWS = zero_rows(64);
  localparam logic [31:0][63:0] DATA_ROWS = data_rows();
  localparam logic [31:0][31:0] REMOVE_8_ROWS = remove_rows(8);
  localparam logic [31:0][31:0] REMOVE_16_ROWS = remove_rows(16);
  localparam logic [31:0][31:0] REMOVE_24_ROWS = remove_rows(24);
  localparam logic [31:0][31:0] REMOVE_32_ROWS = remove_rows(32);
  localparam logic [31:0][31:0] REMOVE_64_ROWS = remove_rows(64);

  function automatic logic [31:0] apply_rows(input logic [31:0][31:0] rows, input logic [31:0] value);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = ^(rows[i] & value);
    end
    return result;
  endfunction

  function automatic logic [31:0] data_term(input logic [63:0] data);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = ^(DATA_ROWS[i] & data);
    end
    return result;
  endfunction

  function automatic logic [63:0] keep_bytes(input logic [63:0] data, input logic [2:0] size);
    logic [63:0] value;
    for (int k = 0; k < 8; k++) begin
      value[8*k +: 8] = (k <= int'(size)) ? data[8*k +: 8] : 8'd0;
    end
    return value;
  endfunction

  // residue of a good frame after 0 to 7 zero bytes of padding
  function automatic logic [31:0] padded_residue(input logic [2:0] pad);
    logic [31:0] value;
    case (pad)
      3'd0: value = CRC_RESIDUE;
      3'd1: value = crc_zero_bits(CRC_RESIDUE, 8);
      3'd2: value = crc_zero_bits(CRC_RESIDUE, 16);
      3'd3: value = crc_zero_bits(CRC_RESIDUE, 24);
      3'd4: value = crc_zero_bits(CRC_RESIDUE, 32);
      3'd5: value = crc_zero_bits(CRC_RESIDUE, 40);
      3'd6: value = crc_zero_bits(CRC_RESIDUE, 48);
      default: value = crc_zero_bits(CRC_RESIDUE, 56);
    endcase
    return value;
  endfunction

  // slot numbers are compared modulo 2^16; every pair compared lies well within 2^15
  function automatic logic slot_reached(input logic [15:0] now_slot, input logic [15:0] target);
    return $signed(now_slot - target) >= 0;
  endfunction

  // boundary handshakes
  logic fab_fire;
  logic engine_fire;
  logic fire;
  frame_word_t fire_word;
  logic fab_ready_next;
  logic engine_ready_next;

  assign fab_fire = fab_valid && fab_ready;
  assign engine_fire = engine_word.valid && engine_ready;
  assign fire = fab_fire || engine_fire;
  assign fire_word = engine_ready ? engine_word.word : fab_word;

  // transmit side reset or closed buffer: drop everything in flight
  logic flush;
  logic flush_seen;

  assign flush = tx_reset || !wr_open;

  // queue between the boundary register and the buffer
  logic [QUEUE_DEPTH-1:0][63:0] queue_data;
  logic [QUEUE_DEPTH-1:0][2:0] queue_size;
  logic [QUEUE_DEPTH-1:0] queue_last;
  logic [QUEUE_DEPTH-1:0] queue_error;
  logic [QUEUE_DEPTH-1:0] queue_first;
  logic [QUEUE_DEPTH-1:0] queue_frame;
  logic [QUEUE_INDEX:0] tail;
  logic [QUEUE_INDEX:0] parsed_limit;
  logic [QUEUE_INDEX:0] process_pointer;
  logic [QUEUE_INDEX:0] output_pointer;
  logic [QUEUE_INDEX:0] queue_count;

  assign queue_count = tail - output_pointer;

  // frame records, one per frame bit, for the frame at the output and the next one
  logic [1:0] record_valid;
  logic [1:0][15:0] record_slot;
  logic [1:0] record_engine;
  logic [1:0] record_fcs_mode;
  logic [1:0][31:0] record_fcs;
  logic [1:0] record_fcs_ready;
  logic [1:0] record_abort;

  // boundary register
  logic in_any;
  logic in_keep;
  frame_word_t in_word;
  logic in_first;
  logic in_frame_bit;
  logic in_engine;
  logic in_silent;
  logic keep_fire;
  logic first_fire;

  logic cf_busy;
  logic process_write;
  logic [31:0] original_part;
  logic [63:0] processed_data;

  // input scheduling
  typedef enum logic [2:0] {
    IN_IDLE,
    IN_OFFER,
    IN_BUSY,
    IN_FINISH,
    IN_DROP,
    IN_SILENT
  } input_state_t;

  input_state_t input_state;
  logic offer_engine;
  logic candidate_valid;
  logic candidate_continues;
  logic [15:0] candidate_slot;
  logic [15:0] previous_end;
  logic previous_end_valid;
  logic [15:0] abort_limit;
  logic abort_limit_valid;
  logic [15:0] last_ref_slot;
  logic [1:0] deficit;
  logic [15:0] frame_slot;
  logic frame_bit;
  logic frame_engine;
  logic frame_time_valid;
  logic frame_add_residence;
  logic [15:0] frame_words;
  logic [2:0] frame_size;
  logic [31:0] frame_ts;
  logic [31:0] frame_link_delay;
  logic [31:0] frame_egress_comp;
  logic [47:0] decision_sec;
  logic [29:0] decision_ns;
  logic [7:0] decision_period_ns;
  logic [31:0] time_frac;
  logic time_carry;
  logic schedule_ok;
  logic [15:0] acceptance_slot;
  logic [15:0] fresh_slot;
  logic [15:0] fresh_floor;
  logic room;
  logic burst_break;
  logic [15:0] break_limit;

  logic [15:0] ref_slot;

  assign ref_slot = slot_ref.slot[15:0];
  assign schedule_ok = core_ready && !close && slot_ref.valid && !flush;
  assign acceptance_slot = candidate_slot - LATENCY_SLOTS;
  assign fresh_floor = (previous_end_valid && !slot_reached(ref_slot + LATENCY_SLOTS + 16'd1, previous_end)) ?
                       previous_end : ref_slot + LATENCY_SLOTS + 16'd1;
  assign fresh_slot = (abort_limit_valid && !slot_reached(fresh_floor, abort_limit)) ? abort_limit : fresh_floor;

  // queue room for the boundary word and one more, worked out for both outcomes of this cycle's handshake so
  // that the fabric's valid, which arrives late, only selects between them
  logic room_held;
  logic room_fired;

  assign room_held = 5'(queue_count) + 5'(in_keep) + 5'd1 <= 5'(QUEUE_DEPTH);
  assign room_fired = 5'(queue_count) + 5'(in_keep) + 5'd2 <= 5'(QUEUE_DEPTH);
  assign room = fire ? room_fired : room_held;

  assign first_fire = input_state == IN_OFFER && fire;
  assign keep_fire = fire && (input_state == IN_OFFER || input_state == IN_BUSY) && !flush;

  // burst length with the deficit idle count
  logic [15:0] frame_bytes;
  logic [15:0] wire_bytes;
  logic [15:0] wire_length;
  logic [15:0] next_slot;
  logic [1:0] next_deficit;
  logic input_drained;

  assign frame_bytes = {frame_words[12:0] - 13'd1, 3'd0} + {13'd0, frame_size} + 16'd1 + (frame_engine ? 16'd4 : 16'd0);
  assign wire_bytes = frame_bytes + 16'd20;

  always_ff @(posedge clk) begin
    wire_length <= wire_bytes;
  end

  logic round_up;

  assign round_up = wire_length[1:0] != 2'd0 && {1'b0, wire_length[1:0]} > 3'd3 - {1'b0, deficit};
  assign next_slot = frame_slot + {2'd0, wire_length[15:2]} + {15'd0, round_up};
  assign next_deficit = round_up ? deficit - (2'd0 - wire_length[1:0]) : deficit + wire_length[1:0];

  // the scheduled frame's acceptance cycle, or anything offered while the port is disabled
  logic offered;
  logic silent_open;
  logic schedule_go;
  logic idle_start;

  assign offered = fab_valid || engine_word.valid;
  assign silent_open = !port_enable && core_ready && !close && !flush;
  assign schedule_go = schedule_ok && candidate_valid && room_held && slot_reached(ref_slot, acceptance_slot) &&
                       !slot_reached(last_ref_slot, acceptance_slot) && !(burst_break && candidate_continues);
  // a scheduled start opens the input only while the port is enabled, since a disabled port takes a frame only
  // when one is offered
  assign idle_start = (schedule_go && port_enable) || (silent_open && offered);

  always_comb begin
    fab_ready_next = 1'b0;
    engine_ready_next = 1'b0;

    case (input_state)
      IN_IDLE: begin
        if (idle_start) begin
          engine_ready_next = engine_word.valid;
          fab_ready_next = !engine_word.valid;
        end
      end

      IN_OFFER: begin
        if (fire && !fire_word.last) begin
          engine_ready_next = offer_engine && room;
          fab_ready_next = !offer_engine && room;
        end
      end

      IN_BUSY: begin
        if (!(fire && fire_word.last)) begin
          if (record_abort[frame_bit]) begin
            engine_ready_next = offer_engine;
            fab_ready_next = !offer_engine;
          end else begin
            engine_ready_next = offer_engine && room;
            fab_ready_next = !offer_engine && room;
          end
        end
      end

      IN_DROP, IN_SILENT: begin
        if (!(fire && fire_word.last)) begin
          engine_ready_next = offer_engine;
          fab_ready_next = !offer_engine;
        end
      end

      default: begin
      end
    endcase

    // a reset on either side closes the port at once, and the rest of a frame that it cuts is dropped after the
    // buffer reopens
    if (close || !core_ready || flush) begin
      fab_ready_next = 1'b0;
      engine_ready_next = 1'b0;
    end
  end

  assign input_drained = process_pointer == tail && !in_keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      fab_ready <= 1'b0;
      engine_ready <= 1'b0;
      input_state <= IN_IDLE;
      offer_engine <= 1'b0;
      candidate_valid <= 1'b0;
      candidate_continues <= 1'b0;
      candidate_slot <= '0;
      previous_end <= '0;
      previous_end_valid <= 1'b0;
      abort_limit <= '0;
      abort_limit_valid <= 1'b0;
      last_ref_slot <= '0;
      deficit <= '0;
      frame_slot <= '0;
      frame_bit <= 1'b0;
      frame_engine <= 1'b0;
      frame_time_valid <= 1'b0;
      frame_add_residence <= 1'b0;
      frame_words <= '0;
      frame_size <= '0;
    end else begin
      fab_ready <= fab_ready_next;
      engine_ready <= engine_ready_next;
      last_ref_slot <= ref_slot;

      if (fab_ready_next || engine_ready_next) begin
        offer_engine <= engine_ready_next;
      end

      if (burst_break) begin
        if (!abort_limit_valid || slot_reached(break_limit, abort_limit)) begin
          abort_limit <= break_limit;
        end
        abort_limit_valid <= 1'b1;
      end else if (abort_limit_valid && slot_reached(ref_slot, abort_limit)) begin
        abort_limit_valid <= 1'b0;
      end

      if (previous_end_valid && slot_ref.valid && slot_reached(ref_slot, previous_end)) begin
        previous_end_valid <= 1'b0;
      end

      if (burst_break && candidate_continues) begin
        candidate_valid <= 1'b0;
      end

      if (fire) begin
        frame_words <= frame_words + 16'd1;
        frame_size <= fire_word.keep[7] ? 3'd7 : fire_word.keep[6] ? 3'd6 : fire_word.keep[5] ? 3'd5 :
                      fire_word.keep[4] ? 3'd4 : fire_word.keep[3] ? 3'd3 : fire_word.keep[2] ? 3'd2 :
                      fire_word.keep[1] ? 3'd1 : 3'd0;
      end

      case (input_state)
        IN_IDLE: begin
          if (idle_start) begin
            input_state <= (port_enable && candidate_valid) ? IN_OFFER : IN_SILENT;
            frame_words <= '0;
          end else if (!flush && candidate_valid && slot_reached(ref_slot, acceptance_slot)) begin
            // the continuing slot passed without a frame: the burst ends there
            candidate_valid <= 1'b0;
            if (candidate_continues) begin
              previous_end <= candidate_slot;
              previous_end_valid <= 1'b1;
            end
          end

          // a fresh burst excludes every branch above, so the late valid gates only this enable. it waits while the
          // frame ahead is being aborted, until the abort's end is known
          if (!candidate_valid && schedule_ok && port_enable && offered &&
              !(record_valid[frame_bit] && record_abort[frame_bit])) begin
            candidate_valid <= 1'b1;
            candidate_continues <= 1'b0;
            candidate_slot <= fresh_slot;
          end
        end

        IN_OFFER: begin
          candidate_valid <= 1'b0;
          if (fire) begin
            frame_slot <= candidate_slot;
            frame_bit <= !frame_bit;
            frame_engine <= engine_fire;
            frame_time_valid <= time_valid;
            frame_add_residence <= engine_word.add_residence;
            frame_ts <= engine_fire ? engine_word.ts.ns : fab_ts[31:0];
            frame_link_delay <= engine_fire ? 32'd0 : fab_link_delay;
            frame_egress_comp <= egress_comp;
            if (!candidate_continues) begin
              deficit <= '0;
            end
            if (flush) begin
              input_state <= fire_word.last ? IN_IDLE : IN_DROP;
            end else begin
              input_state <= fire_word.last ? IN_FINISH : IN_BUSY;
            end
          end else begin
            input_state <= IN_IDLE;
            if (candidate_continues) begin
              previous_end <= candidate_slot;
              previous_end_valid <= 1'b1;
            end
          end
        end

        IN_BUSY: begin
          if (flush || record_abort[frame_bit]) begin
            input_state <= (fire && fire_word.last) ? IN_IDLE : IN_DROP;
          end else if (fire && fire_word.last) begin
            input_state <= IN_FINISH;
          end
        end

        IN_FINISH: begin
          if (flush) begin
            input_state <= IN_IDLE;
          end else if (input_drained && !cf_busy && !record_valid[!frame_bit]) begin
            input_state <= IN_IDLE;
            previous_end <= next_slot;
            previous_end_valid <= 1'b1;
            if (!record_abort[frame_bit] && !burst_break) begin
              candidate_valid <= 1'b1;
              candidate_continues <= 1'b1;
              candidate_slot <= next_slot;
              deficit <= next_deficit;
            end
          end
        end

        IN_DROP, IN_SILENT: begin
          if (fire && fire_word.last) begin
            input_state <= IN_IDLE;
          end
        end

        default: begin
          input_state <= IN_IDLE;
        end
      endcase

      // the grid counts slots from 0 again after a flush, so no slot of the old count is kept
      if (flush) begin
        candidate_valid <= 1'b0;
        previous_end_valid <= 1'b0;
        abort_limit_valid <= 1'b0;
      end
    end
  end

  // boundary register and queue write
  logic squash;

  assign squash = flush || record_abort[in_frame_bit];

  always_ff @(posedge clk) begin
    in_word <= fire_word;
    if (rst) begin
      in_any <= 1'b0;
      in_keep <= 1'b0;
      in_first <= 1'b0;
      in_frame_bit <= 1'b0;
      in_engine <= 1'b0;
      in_silent <= 1'b0;
    end else begin
      in_any <= fire;
      in_keep <= keep_fire;
      in_first <= first_fire;
      in_frame_bit <= first_fire ? !frame_bit : frame_bit;
      in_engine <= engine_fire;
      in_silent <= input_state == IN_SILENT;
    end
  end

  logic [QUEUE_INDEX:0] tail_history [PARSER_LAG-1];

  always_ff @(posedge clk) begin
    if (in_keep && !squash) begin
      queue_data[tail[QUEUE_INDEX-1:0]] <= in_word.data;
      queue_size[tail[QUEUE_INDEX-1:0]] <= in_word.keep[7] ? 3'd7 : in_word.keep[6] ? 3'd6 : in_word.keep[5] ? 3'd5 :
                               in_word.keep[4] ? 3'd4 : in_word.keep[3] ? 3'd3 : in_word.keep[2] ? 3'd2 :
                               in_word.keep[1] ? 3'd1 : 3'd0;
      queue_last[tail[QUEUE_INDEX-1:0]] <= in_word.last;
      queue_error[tail[QUEUE_INDEX-1:0]] <= in_word.error;
      queue_first[tail[QUEUE_INDEX-1:0]] <= in_first;
      queue_frame[tail[QUEUE_INDEX-1:0]] <= in_frame_bit;
    end

    if (process_write) begin
      queue_data[process_pointer[QUEUE_INDEX-1:0]] <= processed_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      tail <= '0;
      for (int i = 0; i < PARSER_LAG - 1; i++) begin
        tail_history[i] <= '0;
      end
    end else begin
      if (in_keep && !squash) begin
        tail <= tail + 1'b1;
      end
      tail_history[0] <= tail;
      for (int i = 1; i < PARSER_LAG - 1; i++) begin
        tail_history[i] <= tail_history[i-1];
      end
    end
  end

  // a queued word has been seen by the parser once its info is out
  assign parsed_limit = tail_history[PARSER_LAG-2];

  // parser tap
  ptp_info_t info;

  atoll_parser u_parser (
    .clk(clk),
    .rst(rst),
    .word_valid(in_any),
    .word(in_word),
    .info(info)
  );

  // CRC of the incoming words, the data term a cycle ahead of the state term
  logic [31:0] crc_original;
  logic [31:0] original_final;
  logic [63:0] in_masked;
  logic [2:0] in_size;
  logic original_valid;
  logic original_first;
  logic original_last;
  logic [2:0] original_pad;
  logic [31:0] original_next;
  logic original_engine;
  logic original_check;
  logic [2:0] check_pad;
  logic bad_fcs;

  assign in_size = in_word.keep[7] ? 3'd7 : in_word.keep[6] ? 3'd6 : in_word.keep[5] ? 3'd5 :
                   in_word.keep[4] ? 3'd4 : in_word.keep[3] ? 3'd3 : in_word.keep[2] ? 3'd2 :
                   in_word.keep[1] ? 3'd1 : 3'd0;
  assign in_masked = in_word.last ? keep_bytes(in_word.data, in_size) : in_word.data;
  assign original_next = (original_first ? CRC_INIT_WORD : apply_rows(ZERO_WORD_ROWS, crc_original)) ^ original_part;

  always_ff @(posedge clk) begin
    original_part <= data_term(in_masked);
    original_first <= in_first;
    original_last <= in_word.last;
    original_pad <= 3'd7 - in_size;
    if (original_valid) begin
      crc_original <= original_next;
    end
    if (original_valid && original_last) begin
      original_final <= original_next;
      check_pad <= original_pad;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      original_valid <= 1'b0;
      original_engine <= 1'b0;
      original_check <= 1'b0;
      bad_fcs <= 1'b0;
    end else begin
      original_valid <= in_any && !in_silent;
      original_engine <= in_engine;
      original_check <= original_valid && original_last && !original_engine;
      bad_fcs <= original_check && original_final != padded_residue(check_pad);
    end
  end

  // residence time: T is the local time of the frame's slot, 16 slots after the decision slot.
  // the decision registers become T in place, because the next decision comes at least five
  // slots later, after the egress report has been read.
  logic decision;
  logic [6:0] residence_stage;
  logic [30:0] time_ns_sum;
  logic [30:0] time_ns_wrapped;
  logic [32:0] ns_difference;
  logic [15:0] difference_frac;
  logic [31:0] second_fix;
  logic [47:0] residence_value;
  logic [47:0] addend;
  logic [24:0] residence_low;
  logic [24:0] residence_top;
  logic [63:0] residence;
  logic residence_ready;

  assign decision = input_state == IN_IDLE && port_enable && schedule_go;
  assign time_ns_sum = {1'b0, decision_ns} + {23'd0, decision_period_ns} + {30'd0, time_carry};
  assign time_ns_wrapped = time_ns_sum - NS_PER_SECOND[30:0];

  // the residence is taken modulo one second
  assign second_fix = ns_difference[32] ? NS_PER_SECOND : 32'd0;

  assign residence_value = {ns_difference[31:0], difference_frac};
  assign addend = {{16{frame_egress_comp[31]}}, frame_egress_comp};
  assign residence = {{15{residence_top[24]}}, residence_top, residence_low[23:0]};

  logic report_valid;

  assign egress_report.valid = report_valid;
  assign egress_report.egress_time = {decision_sec, decision_ns, time_frac};
  assign egress_report.egress_comp = frame_egress_comp;

  always_ff @(posedge clk) begin
    if (decision) begin
      {time_carry, time_frac} <= {1'b0, slot_ref.slot_time.frac} + {1'b0, slot_ref.slot_period[27:0], 4'd0};
      decision_ns <= slot_ref.slot_time.ns;
      decision_sec <= slot_ref.slot_time.sec;
      decision_period_ns <= slot_ref.slot_period[35:28];
    end else if (residence_stage[1]) begin
      if (!time_ns_wrapped[30]) begin
        decision_ns <= time_ns_wrapped[29:0];
        decision_sec <= decision_sec + 48'd1;
      end else begin
        decision_ns <= time_ns_sum[29:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      residence_stage <= '0;
      residence_ready <= 1'b0;
      report_valid <= 1'b0;
    end else begin
      residence_stage <= {residence_stage[5:0], first_fire};
      report_valid <= (residence_stage[2] && frame_engine) ||
                      (input_state == IN_SILENT && engine_fire && fire_word.last);

      if (first_fire) begin
        residence_ready <= 1'b0;
      end

      if (residence_stage[3]) begin
        ns_difference <= {3'd0, decision_ns} - {1'b0, frame_ts};
        difference_frac <= time_frac[31:16];
      end

      if (residence_stage[5]) begin
        residence_low <= {1'b0, residence_value[23:0]} + {1'b0, second_fix[7:0], 16'd0} + {1'b0, addend[23:0]};
      end

      // the upper part is summed at full width and extended, as the residence fits easily in 25 bits there
      if (residence_stage[6]) begin
        residence_top <= {residence_value[47], residence_value[47:24]} + {second_fix[31], second_fix[31:8]} +
                         {addend[47], addend[47:24]} + {24'd0, residence_low[24]};
        residence_ready <= 1'b1;
      end
    end
  end

  // what the frame at the process pointer needs
  logic [63:0] process_word;
  logic [63:0] next_word;
  logic [4:0] process_index;
  logic [4:0] process_count;
  logic process_present;
  logic process_parsed;
  logic next_present;
  logic next_parsed;
  logic process_frame;
  logic frame_event;
  logic frame_modify;
  logic frame_stale;
  logic [4:0] cf_word;
  logic cf_span;
  logic [4:0] checksum_word;
  logic checksum_span;
  logic checksum_needs_next;
  logic has_cf;
  logic has_checksum;
  logic [7:0] cf_position;
  logic [7:0] checksum_position;
  logic process_ready;

  assign process_word = queue_data[process_pointer[QUEUE_INDEX-1:0]];
  assign next_word = queue_data[process_pointer[QUEUE_INDEX-1:0] + 1'b1];
  assign process_index = queue_first[process_pointer[QUEUE_INDEX-1:0]] ? 5'd0 : process_count;
  assign process_present = process_pointer != tail;
  assign process_parsed = process_pointer != parsed_limit;
  assign next_present = process_pointer + 1'b1 != tail && process_present;
  assign next_parsed = process_pointer + 1'b1 != parsed_limit && process_parsed;
  assign process_frame = queue_frame[process_pointer[QUEUE_INDEX-1:0]];

  assign frame_event = info.is_ptp && info.is_event;
  assign frame_modify = frame_event && frame_time_valid && (!frame_engine || frame_add_residence);
  assign frame_stale = frame_event && !frame_time_valid;
  assign cf_word = {1'b0, info.cf_offset[6:3]};
  assign cf_span = info.cf_offset[2:0] != 3'd0;
  assign checksum_word = {1'b0, info.udp_checksum_offset[6:3]};
  assign checksum_span = info.udp_checksum_offset[2:0] == 3'd7;
  assign checksum_needs_next = info.udp_checksum_offset[2:1] == 2'b11;
  assign has_cf = info.is_ptp && (process_index == cf_word || (cf_span && process_index == cf_word + 5'd1));
  assign has_checksum = info.is_ptp && info.is_udp &&
                        (process_index == checksum_word || (checksum_span && process_index == checksum_word + 5'd1));
  assign cf_position = {process_index, 3'd0} - {1'b0, info.cf_offset};
  assign checksum_position = {process_index, 3'd0} - {1'b0, info.udp_checksum_offset};

  // correction field update in place, three cycles while the process pointer waits on the first word.
  // a Sync gets the link delay as a third term of the low half.
  logic [1:0] cf_state;
  logic cf_done;
  logic cf_start;
  logic cf_sync;
  logic [63:0] cf_new;
  logic [1:0] cf_carry;
  logic [63:0] cf_merged;
  logic [63:0] lane_source;
  logic [63:0] cf_lanes;

  assign cf_busy = cf_state != 2'd0;

  // the field's bytes from the two words, then one byte rotation that serves both ways: it puts
  // the field in numeric order for the adder and the sum back into its lanes
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      cf_merged[8*k +: 8] = (3'(k) >= info.cf_offset[2:0]) ? process_word[8*k +: 8] : next_word[8*k +: 8];
    end
    lane_source = cf_done ? cf_new : cf_merged;
    for (int k = 0; k < 8; k++) begin
      cf_lanes[8*k +: 8] = lane_source[8*int'(3'(info.cf_offset[2:0] + 3'd7 - 3'(k))) +: 8];
    end
  end
  assign cf_start = process_present && process_parsed && frame_modify && has_cf && process_index == cf_word &&
                    !cf_done && !cf_busy && residence_ready &&
                    (!cf_span || next_present || queue_last[process_pointer[QUEUE_INDEX-1:0]]) &&
                    !record_abort[process_frame];

  always_ff @(posedge clk) begin
    if (rst || flush || first_fire) begin
      cf_state <= 2'd0;
      cf_done <= 1'b0;
    end else begin
      case (cf_state)
        2'd0: begin
          if (cf_start) begin
            cf_state <= 2'd1;
          end
        end
        2'd1: begin
          cf_state <= 2'd2;
        end
        2'd2: begin
          cf_state <= 2'd0;
          cf_done <= 1'b1;
        end
        default: begin
          cf_state <= 2'd0;
        end
      endcase
    end
  end

  // the sum is read only in states 1 and 2 and once done, so it ignores a reset or a new frame, which keeps the
  // fabric's valid off its enables
  always_ff @(posedge clk) begin
    case (cf_state)
      2'd0: begin
        if (cf_start) begin
          cf_new <= cf_lanes;
          cf_sync <= info.msg_type == MSG_SYNC && !frame_engine;
        end
      end
      2'd1: begin
        {cf_carry, cf_new[31:0]} <= {2'd0, cf_new[31:0]} + {2'd0, residence[31:0]} +
                                    {2'd0, cf_sync ? frame_link_delay : 32'd0};
      end
      2'd2: begin
        cf_new[63:32] <= cf_new[63:32] + residence[63:32] + {30'd0, cf_carry};
      end
      default: begin
      end
    endcase
  end

  // bytes of the word ahead of the frame's own FCS; the FCS reaches into the word before the last when the
  // last word holds fewer than four bytes
  logic [3:0] data_bytes;
  logic [QUEUE_INDEX-1:0] next_index;

  assign next_index = process_pointer[QUEUE_INDEX-1:0] + 1'b1;

  always_comb begin
    data_bytes = 4'd8;
    if (!frame_engine) begin
      if (queue_last[process_pointer[QUEUE_INDEX-1:0]]) begin
        data_bytes = (queue_size[process_pointer[QUEUE_INDEX-1:0]] >= 3'd3) ?
                     {1'b0, queue_size[process_pointer[QUEUE_INDEX-1:0]]} - 4'd3 : 4'd0;
      end else if (queue_last[next_index] && queue_size[next_index] < 3'd3) begin
        data_bytes = 4'd5 + {1'b0, queue_size[next_index]};
      end
    end
  end

  // a word that is rewritten waits one more cycle for the bytes it changes
  logic word_modified;
  logic base_ready;
  logic difference_wait;
  logic [63:0] difference_data;
  logic [31:0] difference_term;

  assign word_modified = frame_modify && (has_cf || has_checksum);

  always_comb begin
    base_ready = process_present && process_parsed;
    if (has_checksum && checksum_needs_next && process_index == checksum_word &&
        !queue_last[process_pointer[QUEUE_INDEX-1:0]] && !next_parsed) begin
      base_ready = 1'b0;
    end
    if (frame_modify && has_cf && !cf_done) begin
      base_ready = 1'b0;
    end
    if (word_modified && !frame_engine && !queue_last[process_pointer[QUEUE_INDEX-1:0]] && !next_present) begin
      base_ready = 1'b0;
    end
    process_ready = base_ready && (!word_modified || difference_wait);
    if (record_abort[process_frame] && process_present) begin
      process_ready = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush || process_ready) begin
      difference_wait <= 1'b0;
    end else if (base_ready && word_modified) begin
      difference_wait <= 1'b1;
    end
    difference_data <= processed_data ^ process_word;
  end

  assign difference_term = data_term(difference_data);

  always_comb begin
    processed_data = process_word;
    for (int k = 0; k < 8; k++) begin
      if (frame_modify && has_checksum && (checksum_position + 8'(k) <= 8'd1) && 4'(k) < data_bytes) begin
        processed_data[8*k +: 8] = 8'd0;
      end
      if (frame_modify && has_cf && (cf_position + 8'(k) <= 8'd7) && 4'(k) < data_bytes) begin
        processed_data[8*k +: 8] = cf_lanes[8*k +: 8];
      end
    end
  end

  assign process_write = process_ready && !record_abort[process_frame] && !flush;

  // the CRC is linear, so CRC(modified) xor CRC(original) is the CRC of the changed bits alone with a zero
  // start, and only that is kept here. an engine frame adds its own CRC to get the CRC of what it sends.
  logic [31:0] crc_change;
  logic [31:0] change_next;
  logic [63:0] process_previous;
  logic [2:0] process_size;
  logic process_last;
  logic fcs_stage1;
  logic fcs_stage2;
  logic [31:0] fcs_value;
  logic [2:0] fcs_pad;
  logic fcs_engine;
  logic fcs_frame;
  logic [31:0] fcs_incoming;
  logic [31:0] process_incoming;
  logic [127:0] fcs_window;
  logic [31:0] fcs_trimmed;
  logic [31:0] fcs_result;

  assign process_size = queue_size[process_pointer[QUEUE_INDEX-1:0]];
  assign process_last = queue_last[process_pointer[QUEUE_INDEX-1:0]];
  assign change_next = (queue_first[process_pointer[QUEUE_INDEX-1:0]] ? 32'd0 : apply_rows(ZERO_WORD_ROWS, crc_change)) ^
                       (word_modified ? difference_term : 32'd0);
  assign fcs_window = {process_word, process_previous};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      process_incoming[8*k +: 8] = fcs_window[8*(int'(process_size) + 5 + k) +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      process_pointer <= '0;
    end else if (process_ready) begin
      process_pointer <= process_pointer + 1'b1;
    end
  end

  // word number within the frame, saturating
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      process_count <= '0;
    end else if (process_ready) begin
      process_count <= (process_index == 5'd31) ? 5'd31 : process_index + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (process_write) begin
      process_previous <= processed_data;
      crc_change <= change_next;
    end
    if (process_write && process_last) begin
      fcs_value <= frame_engine ? change_next ^ original_final : change_next;
      fcs_pad <= 3'd7 - process_size;
      fcs_engine <= frame_engine;
      fcs_frame <= process_frame;
      fcs_incoming <= process_incoming;
    end
    if (fcs_stage1) begin
      case ({fcs_engine, fcs_pad[2]})
        2'b00: fcs_value <= apply_rows(REMOVE_32_ROWS, fcs_value);
        2'b01: fcs_value <= apply_rows(REMOVE_64_ROWS, fcs_value);
        2'b11: fcs_value <= apply_rows(REMOVE_32_ROWS, fcs_value);
        default: fcs_value <= fcs_value;
      endcase
    end
  end

  always_comb begin
    case (fcs_pad[1:0])
      2'd1: fcs_trimmed = apply_rows(REMOVE_8_ROWS, fcs_value);
      2'd2: fcs_trimmed = apply_rows(REMOVE_16_ROWS, fcs_value);
      2'd3: fcs_trimmed = apply_rows(REMOVE_24_ROWS, fcs_value);
      default: fcs_trimmed = fcs_value;
    endcase
  end

  assign fcs_result = fcs_engine ? ~fcs_trimmed : fcs_incoming ^ fcs_trimmed;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      fcs_stage1 <= 1'b0;
      fcs_stage2 <= 1'b0;
    end else begin
      fcs_stage1 <= process_write && process_last;
      fcs_stage2 <= fcs_stage1;
    end
  end

  // output to the buffer
  logic out_active;
  logic out_bit;
  logic out_first;
  logic out_discard;
  logic out_append;
  logic [15:0] out_late_mark;
  logic [2:0] append_size;
  logic out_free;
  logic out_present;
  logic [QUEUE_INDEX-1:0] out_index;
  logic [QUEUE_INDEX-1:0] out_next_index;
  logic out_next_present;
  logic out_fcs_mode;
  logic out_engine;
  logic out_bearing;
  logic out_known;
  logic out_late;
  logic write_word;
  logic write_abort;
  logic write_append;
  logic discard_word;
  logic out_finish;
  logic [63:0] out_data;
  logic [2:0] out_size;
  logic out_last;
  logic [31:0] fcs_now;

  assign out_free = !wr_valid || wr_ready;
  assign out_index = output_pointer[QUEUE_INDEX-1:0];
  assign out_next_index = output_pointer[QUEUE_INDEX-1:0] + 1'b1;
  assign out_present = output_pointer != process_pointer;
  assign out_next_present = output_pointer + 1'b1 != tail && output_pointer != tail;
  assign out_fcs_mode = record_fcs_mode[out_bit];
  assign out_engine = record_engine[out_bit];
  assign fcs_now = record_fcs[out_bit];
  assign out_late = slot_reached(ref_slot, out_late_mark);

  always_comb begin
    out_bearing = 1'b0;
    out_known = 1'b1;
    if (queue_last[out_index]) begin
      out_bearing = 1'b1;
    end else if (!out_engine) begin
      if (out_next_present) begin
        out_bearing = queue_last[out_next_index] && queue_size[out_next_index] < 3'd3;
      end else begin
        out_known = 1'b0;
      end
    end
  end

  always_comb begin
    out_data = queue_data[out_index];
    out_size = queue_size[out_index];
    out_last = queue_last[out_index];

    if (out_fcs_mode && out_bearing && !out_engine) begin
      for (int k = 0; k < 8; k++) begin
        for (int f = 0; f < 4; f++) begin
          if (queue_last[out_index] && k == int'(queue_size[out_index]) - 3 + f) begin
            out_data[8*k +: 8] = fcs_now[8*f +: 8];
          end
          if (!queue_last[out_index] && k == int'(queue_size[out_next_index]) + 5 + f) begin
            out_data[8*k +: 8] = fcs_now[8*f +: 8];
          end
        end
      end
    end

    if (out_engine && queue_last[out_index]) begin
      for (int k = 0; k < 8; k++) begin
        for (int f = 0; f < 4; f++) begin
          if (k == int'(queue_size[out_index]) + 1 + f) begin
            out_data[8*k +: 8] = fcs_now[8*f +: 8];
          end
        end
      end
      out_size = (queue_size[out_index] > 3'd3) ? 3'd7 : queue_size[out_index] + 3'd4;
      out_last = queue_size[out_index] <= 3'd3;
    end
  end

  always_comb begin
    write_word = 1'b0;
    write_abort = 1'b0;
    write_append = 1'b0;
    discard_word = 1'b0;
    out_finish = 1'b0;

    if (out_active && !flush) begin
      if (out_discard) begin
        if (out_present && queue_frame[out_index] == out_bit) begin
          discard_word = 1'b1;
          out_finish = queue_last[out_index];
        end else if ((out_present && queue_frame[out_index] != out_bit) ||
                     (output_pointer == tail && !(in_keep && in_frame_bit == out_bit))) begin
          out_finish = 1'b1;
        end
      end else if (out_append) begin
        if (out_free) begin
          write_append = 1'b1;
          out_finish = 1'b1;
        end
      end else if (record_abort[out_bit] ||
                   (out_present && queue_error[out_index] && queue_last[out_index])) begin
        write_abort = out_free;
      end else if (out_free && out_present && out_known &&
                   !(out_fcs_mode && out_bearing && !record_fcs_ready[out_bit])) begin
        write_word = 1'b1;
        out_finish = out_last;
      end else if (out_late) begin
        write_abort = out_free;
      end
    end
  end

  // an abort takes the place of the word at the output and keeps its bytes, /E/ in each and /T/ after them, so it
  // ends where that word would have ended and never past the frame's own end. the last word of the frame keeps its
  // size, and any other word gives eight /E/ and then a word with /T/.
  logic [2:0] abort_size;

  assign abort_size = (out_present && out_last) ? out_size : 3'd7;
  assign burst_break = write_abort;

  // the first slot after the abort's /T/ and a gap of 12 bytes, taken as if the word held eight bytes: that word
  // starts 8 slots after the late mark, 9 in a frame that starts in lane 4
  assign break_limit = out_late_mark + 16'd13 + {15'd0, record_slot[out_bit][0]};

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      output_pointer <= '0;
      out_active <= 1'b0;
      out_bit <= 1'b0;
      out_first <= 1'b0;
      out_discard <= 1'b0;
      out_append <= 1'b0;
      out_late_mark <= '0;
      wr_valid <= 1'b0;
    end else begin
      if (wr_valid && wr_ready) begin
        wr_valid <= 1'b0;
      end

      if (!out_active) begin
        if (out_present && queue_first[out_index]) begin
          out_active <= 1'b1;
          out_bit <= queue_frame[out_index];
          out_first <= 1'b1;
          out_discard <= 1'b0;
          out_append <= 1'b0;
          out_late_mark <= {record_slot[queue_frame[out_index]][15:1], 1'b0} - START_MARGIN - 16'd2;
        end else if (out_present) begin
          output_pointer <= output_pointer + 1'b1;
        end
      end

      if (write_word || write_abort || write_append) begin
        wr_valid <= 1'b1;
      end

      if (write_word) begin
        wr_data[63:0] <= out_data;
        wr_data[SIZE_LSB +: 3] <= out_size;
        wr_data[LAST_BIT] <= out_last;
        wr_data[ABORT_BIT] <= 1'b0;
        wr_data[START_BIT] <= out_first;
        wr_data[SLOT_LSB +: 8] <= record_slot[out_bit][7:0];
        output_pointer <= output_pointer + 1'b1;
        out_first <= 1'b0;
        out_late_mark <= out_late_mark + (out_first ? 16'd4 : 16'd2);
        if (out_engine && queue_last[out_index] && queue_size[out_index] > 3'd3) begin
          out_append <= 1'b1;
          append_size <= queue_size[out_index] - 3'd4;
        end
      end

      if (write_append) begin
        wr_data[63:0] <= {32'd0, fcs_now >> {3'd3 - append_size[1:0], 3'd0}};
        wr_data[SIZE_LSB +: 3] <= append_size;
        wr_data[LAST_BIT] <= 1'b1;
        wr_data[ABORT_BIT] <= 1'b0;
        wr_data[START_BIT] <= 1'b0;
        out_append <= 1'b0;
      end

      if (write_abort) begin
        wr_data[63:0] <= '0;
        wr_data[SIZE_LSB +: 3] <= abort_size;
        wr_data[LAST_BIT] <= 1'b1;
        wr_data[ABORT_BIT] <= 1'b1;
        wr_data[START_BIT] <= 1'b0;
        out_discard <= 1'b1;
      end

      if (discard_word) begin
        output_pointer <= output_pointer + 1'b1;
      end

      if (out_finish) begin
        out_active <= 1'b0;
      end
    end
  end

  // frame records
  logic new_bit;

  assign new_bit = !frame_bit;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      record_valid <= '0;
      record_fcs_ready <= '0;
      record_abort <= '0;
      record_fcs_mode <= '0;
      record_engine <= '0;
    end else begin
      if (first_fire) begin
        record_valid[new_bit] <= 1'b1;
        record_slot[new_bit] <= candidate_slot;
        record_engine[new_bit] <= engine_fire;
        record_fcs_mode[new_bit] <= engine_fire;
        record_fcs_ready[new_bit] <= 1'b0;
        record_abort[new_bit] <= 1'b0;
      end

      if (process_write && word_modified) begin
        record_fcs_mode[process_frame] <= 1'b1;
      end

      if (process_ready && process_present && !record_abort[process_frame] && frame_stale && has_cf) begin
        record_abort[process_frame] <= 1'b1;
      end

      if (fcs_stage2) begin
        record_fcs[fcs_frame] <= fcs_result;
        record_fcs_ready[fcs_frame] <= 1'b1;
      end

      if (write_abort) begin
        record_abort[out_bit] <= 1'b1;
      end

      if (out_finish) begin
        record_valid[out_bit] <= 1'b0;
      end
    end
  end

  // event counters
  logic flush_abort;

  logic event_frame;
  logic event_abort;
  logic event_bad_fcs;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_seen <= 1'b0;
      event_frame <= 1'b0;
      event_abort <= 1'b0;
      event_bad_fcs <= 1'b0;
    end else begin
      flush_seen <= flush;
      event_frame <= (write_word && out_last) || write_append;
      event_abort <= write_abort || flush_abort;
      event_bad_fcs <= bad_fcs;
    end
  end

  always_comb begin
    events = '0;
    events.tx_frame = event_frame;
    events.tx_abort = event_abort;
    events.tx_bad_fcs = event_bad_fcs;
  end

  assign flush_abort = flush && !flush_seen &&
                       (out_active || input_state == IN_BUSY || input_state == IN_FINISH || input_state == IN_OFFER);

endmodule
