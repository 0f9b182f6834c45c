module atoll_pdelay
  import atoll_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  cfg_t cfg,
  input  local_time_t time_now,
  input  ptp_rx_msg_t [PORTS-1:0] rx_msg,
  output engine_word_t [PORTS-1:0] engine_word,
  input  logic [PORTS-1:0] engine_ready,
  input  egress_report_t [PORTS-1:0] egress_report,
  output logic [PORTS-1:0][31:0] link_delay,
  output logic [PORTS-1:0][6:0] link_delay_count,
  input  mem_req_t mem_req,
  output logic mem_ready,
  output mem_rsp_t mem_rsp,
  output logic clear_done,
  output port_events_t [PORTS-1:0] port_events,
  output core_events_t core_events
);

  localparam logic [47:0] PEER_DELAY_ADDRESS = 48'h0180_C200_000E;
  localparam logic [15:0] TYPE_PTP = 16'h88F7;
  localparam logic [7:0] PTP_VERSION = 8'h02;
  localparam logic [15:0] MESSAGE_LENGTH = 16'd54;
  localparam logic [7:0] CONTROL_OTHER = 8'h05;
  localparam logic [7:0] LOG_INTERVAL_NONE = 8'h7F;
  localparam logic [3:0] LAST_WORD = 4'd8;
  localparam logic [29:0] LAST_NS = 30'd999_999_999;
  localparam logic [63:0] SECOND_SCALED = 64'd1_000_000_000 << 16;
  localparam logic [6:0] HISTORY_FULL = 7'd64;
  localparam logic [5:0] DIVIDE_STEPS = 6'd34;

  // a time kept for the delay arithmetic: low seconds, ns and 16 fraction bits
  typedef struct packed {
    logic [7:0] sec;
    logic [29:0] ns;
    logic [15:0] frac;
  } short_time_t;

  function automatic short_time_t shorten(input local_time_t t);
    return {t.sec[7:0], t.ns, t.frac[31:16]};
  endfunction

  function automatic timestamp_t round_to_ns(input local_time_t t);
    timestamp_t rounded;
    rounded.sec = t.sec;
    rounded.ns = {2'd0, t.ns};
    if (t.frac[31]) begin
      if (t.ns == LAST_NS) begin
        rounded.sec = t.sec + 48'd1;
        rounded.ns = '0;
      end else begin
        rounded.ns = {2'd0, t.ns + 30'd1};
      end
    end
    return rounded;
  endfunction

  // byte 0 of a frame goes out first, in the low lane
  function automatic logic [63:0] wire_order(input logic [63:0] bytes);
    logic [63:0] data;
    for (int k = 0; k < 8; k++) begin
      data[8*k +: 8] = bytes[63-8*k -: 8];
    end
    return data;
  endfunction

  // request interval
  logic [9:0] prescale;
  logic [31:0] interval_count;
  logic interval_fire;

  always_ff @(posedge clk) begin
    if (rst) begin
      prescale <= '0;
      interval_count <= 32'd1;
      interval_fire <= 1'b0;
    end else begin
      prescale <= prescale + 10'd1;
      interval_fire <= 1'b0;
      if (&prescale) begin
        if (interval_count >= cfg.pdelay_interval) begin
          interval_fire <= 1'b1;
          interval_count <= 32'd1;
        end else begin
          interval_count <= interval_count + 32'd1;
        end
      end
    end
  end

  // per port results for the sequencer and the counters
  logic [PORTS-1:0] sample_pending;
  logic [PORTS-1:0] sample_take;
  short_time_t [PORTS-1:0] request_time;
  logic [PORTS-1:0][31:0] request_comp;
  short_time_t [PORTS-1:0] response_time;
  logic [PORTS-1:0][63:0] response_correction;
  logic [PORTS-1:0] request_sent;
  logic [PORTS-1:0] answer_sent;
  logic [PORTS-1:0] response_seen;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [79:0] own_port;
    logic message_ok;
    logic got_request;
    logic got_response;
    logic response_ok;

    assign own_port = {cfg.clock_identity, 16'(p + 1)};
    assign message_ok = rx_msg[p].valid && !rx_msg[p].frame_error && rx_msg[p].domain == cfg.domain_number;
    assign got_request = message_ok && rx_msg[p].msg_type == MSG_PDELAY_REQ;
    assign got_response = message_ok && rx_msg[p].msg_type == MSG_PDELAY_RESP;
    assign response_ok = got_response && !rx_msg[p].two_step && rx_msg[p].requesting_port == own_port;

    // requests waiting for their answers, oldest in entry 0
    logic [1:0] answer_count;
    logic [1:0] answers_left;
    logic answer_take;
    logic answer_done;
    logic [1:0][15:0] answer_sequence;
    logic [1:0][63:0] answer_correction;
    logic [1:0][79:0] answer_requester;
    timestamp_t [1:0] answer_receipt;

    // the latest own request with a known egress time, and the one before it
    logic request_pending;
    logic [15:0] request_sequence;
    logic [15:0] reported_sequence;
    short_time_t t1;
    short_time_t earlier_t1;
    logic [31:0] t1_comp;
    logic [31:0] earlier_t1_comp;
    logic awaiting;
    logic earlier_awaiting;
    logic latest_match;
    logic earlier_match;

    // sample handed to the sequencer
    short_time_t sample_t1;
    logic [31:0] sample_t1_comp;
    short_time_t t4;
    logic [63:0] correction;
    logic measured;

    assign latest_match = response_ok && awaiting && rx_msg[p].sequence_id == reported_sequence;
    assign earlier_match = response_ok && earlier_awaiting && rx_msg[p].sequence_id + 16'd1 == reported_sequence;

    // frame source
    logic sending;
    logic send_answer;
    logic [3:0] next_word;
    logic word_valid;
    frame_word_t word;
    logic accepted;
    logic start;
    logic request_waiting;

    // egress reports come back in frame order; bit 0 of report_kind is the oldest
    logic [1:0] report_count;
    logic [1:0] report_kind;
    logic report_pop;
    logic report_push;
    logic request_report;
    logic [1:0] kind_left;
    logic [1:0] count_left;

    assign accepted = word_valid && engine_ready[p];
    assign start = !sending && (answer_count != 2'd0 || request_pending) && report_count != 2'd2;
    assign report_push = accepted && next_word == 4'd1;
    assign report_pop = egress_report[p].valid && report_count != 2'd0;
    assign request_report = report_pop && report_kind[0];
    assign kind_left = report_pop ? {1'b0, report_kind[1]} : report_kind;
    assign count_left = report_count - {1'b0, report_pop};

    assign answer_done = accepted && word.last && send_answer;
    assign answers_left = answer_count - {1'b0, answer_done};
    assign answer_take = got_request && answers_left != 2'd2;

    // a request held back by the rewriter takes up the interval ticks that pass meanwhile, so that
    // no second request follows it straight away and cuts short the wait for its response
    assign request_waiting = request_pending || (sending && !send_answer && next_word <= 4'd1);

    logic [63:0] frame_bytes;

    always_comb begin
      case (next_word)
        4'd0: frame_bytes = {PEER_DELAY_ADDRESS, cfg.clock_identity[63:48]};
        4'd1: frame_bytes = {cfg.clock_identity[47:40], cfg.clock_identity[23:0], TYPE_PTP, 4'd0, send_answer ? MSG_PDELAY_RESP : MSG_PDELAY_REQ, PTP_VERSION};
        4'd2: frame_bytes = {MESSAGE_LENGTH, cfg.domain_number, 8'd0, 16'd0, send_answer ? answer_correction[0][63:48] : 16'd0};
        4'd3: frame_bytes = {send_answer ? answer_correction[0][47:0] : 48'd0, 16'd0};
        4'd4: frame_bytes = {16'd0, cfg.clock_identity[63:16]};
        4'd5: frame_bytes = {cfg.clock_identity[15:0], 16'(p + 1), send_answer ? answer_sequence[0] : request_sequence, CONTROL_OTHER, LOG_INTERVAL_NONE};
        4'd7: frame_bytes = {16'd0, send_answer ? answer_requester[0][79:32] : 48'd0};
        4'd8: frame_bytes = {send_answer ? answer_requester[0][31:0] : 32'd0, 32'd0};
        default: frame_bytes = '0;
      endcase
    end

    // answer queue
    always_ff @(posedge clk) begin
      if (answer_done) begin
        answer_sequence[0] <= answer_sequence[1];
        answer_correction[0] <= answer_correction[1];
        answer_requester[0] <= answer_requester[1];
        answer_receipt[0] <= answer_receipt[1];
      end
      if (answer_take) begin
        answer_sequence[answers_left[0]] <= rx_msg[p].sequence_id;
        answer_correction[answers_left[0]] <= rx_msg[p].correction;
        answer_requester[answers_left[0]] <= rx_msg[p].source_port;
        answer_receipt[answers_left[0]] <= round_to_ns(rx_msg[p].ingress_time);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        answer_count <= '0;
      end else begin
        answer_count <= answers_left + {1'b0, answer_take};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        sending <= 1'b0;
        send_answer <= 1'b0;
        next_word <= '0;
        word_valid <= 1'b0;
        request_pending <= 1'b0;
        request_sequence <= 16'hFFFF;
        report_count <= '0;
        report_kind <= '0;
      end else begin
        if (interval_fire && cfg.pdelay_enable[p] && !request_waiting) begin
          request_pending <= 1'b1;
        end

        // frame words
        if (start) begin
          sending <= 1'b1;
          send_answer <= answer_count != 2'd0;
          next_word <= '0;
          if (answer_count == 2'd0) begin
            request_pending <= 1'b0;
            request_sequence <= request_sequence + 16'd1;
          end
        end else if (sending && (!word_valid || engine_ready[p])) begin
          if (word_valid && word.last) begin
            sending <= 1'b0;
            word_valid <= 1'b0;
          end else begin
            word_valid <= 1'b1;
            word.data <= wire_order(frame_bytes);
            word.keep <= (next_word == LAST_WORD) ? 8'h0F : 8'hFF;
            word.last <= next_word == LAST_WORD;
            word.error <= 1'b0;
            next_word <= next_word + 4'd1;
          end
        end

        report_kind <= kind_left;
        report_count <= count_left + {1'b0, report_push};
        if (report_push) begin
          report_kind[count_left[0]] <= !send_answer;
        end
      end
    end

    // t1 of each request from its report, kept until the next one has been reported as well
    always_ff @(posedge clk) begin
      if (rst) begin
        reported_sequence <= 16'hFFFF;
        awaiting <= 1'b0;
        earlier_awaiting <= 1'b0;
        measured <= 1'b0;
      end else begin
        if (latest_match) begin
          awaiting <= 1'b0;
        end
        if (earlier_match) begin
          earlier_awaiting <= 1'b0;
        end
        if (request_report) begin
          earlier_t1 <= t1;
          earlier_t1_comp <= t1_comp;
          earlier_awaiting <= awaiting && !latest_match;
          t1 <= shorten(egress_report[p].egress_time);
          t1_comp <= egress_report[p].egress_comp;
          awaiting <= 1'b1;
          reported_sequence <= reported_sequence + 16'd1;
        end

        // t1 is copied with the response, since the next report may replace it before the sequencer comes
        if (latest_match || earlier_match) begin
          measured <= 1'b1;
          sample_t1 <= latest_match ? t1 : earlier_t1;
          sample_t1_comp <= latest_match ? t1_comp : earlier_t1_comp;
          t4 <= shorten(rx_msg[p].ingress_time);
          correction <= rx_msg[p].correction;
        end else if (sample_take[p]) begin
          measured <= 1'b0;
        end
      end
    end

    assign sample_pending[p] = measured;
    assign request_time[p] = sample_t1;
    assign request_comp[p] = sample_t1_comp;
    assign response_time[p] = t4;
    assign response_correction[p] = correction;

    assign engine_word[p].valid = word_valid;
    assign engine_word[p].word = word;
    assign engine_word[p].ts = send_answer ? answer_receipt[0] : '0;
    assign engine_word[p].add_residence = send_answer;

    assign request_sent[p] = accepted && word.last && !send_answer;
    assign answer_sent[p] = answer_done;
    assign response_seen[p] = got_response;
  end

  // history sequencer: clear, samples, and table access
  typedef enum logic [3:0] {
    CLEAR,
    IDLE,
    DIFFERENCE,
    SECONDS,
    CORRECT,
    CHECK,
    READ,
    HOLD,
    UPDATE,
    DIVIDE,
    PUBLISH
  } sequencer_state_t;

  sequencer_state_t state;
  logic [1:0] work_port;
  logic work_table;
  logic work_write;
  logic [5:0] work_index;
  logic [27:0] work_value;
  logic [7:0] seconds_apart;
  logic [63:0] total;
  logic in_range;
  logic [27:0] old_entry;
  logic counted;
  logic [33:0] dividend;
  logic [5:0] remainder;
  logic [6:0] divisor;
  logic [5:0] divide_step;
  logic publish_event;

  logic [PORTS-1:0][33:0] history_sum;
  logic [PORTS-1:0][5:0] write_pointer;
  logic [PORTS-1:0][6:0] history_count;
  logic [PORTS-1:0][27:0] mean;
  logic [PORTS-1:0][6:0] mean_count;

  // SRAM controls come straight from registers
  logic [PORTS-1:0] history_enable;
  logic history_write;
  logic [5:0] history_address;
  logic [27:0] history_data;
  logic [PORTS-1:0][27:0] history_read;

  for (genvar p = 0; p < PORTS; p++) begin : g_history
    atoll_sram_64x28 u_history (
      .clk(clk),
      .enable(history_enable[p]),
      .write(history_write),
      .address(history_address),
      .write_data(history_data),
      .read_data(history_read[p])
    );
  end

  logic table_valid;
  logic [1:0] table_port;
  logic [1:0] pick_port;
  logic [6:0] shifted_remainder;
  logic [33:0] updated_sum;
  logic [6:0] updated_count;
  logic [46:0] difference;
  logic [33:0] work_sum;
  logic [6:0] work_count;
  logic [5:0] work_pointer;
  logic [27:0] work_read;
  logic [63:0] work_correction;

  // port selects written out, so that no read can index past the third port
  always_comb begin
    case (work_port)
      2'd0: begin
        work_sum = history_sum[0];
        work_count = history_count[0];
        work_pointer = write_pointer[0];
        work_read = history_read[0];
        work_correction = response_correction[0];
      end
      2'd1: begin
        work_sum = history_sum[1];
        work_count = history_count[1];
        work_pointer = write_pointer[1];
        work_read = history_read[1];
        work_correction = response_correction[1];
      end
      default: begin
        work_sum = history_sum[2];
        work_count = history_count[2];
        work_pointer = write_pointer[2];
        work_read = history_read[2];
        work_correction = response_correction[2];
      end
    endcase
  end

  assign table_valid = mem_req.table_id == TABLE_HISTORY_A || mem_req.table_id == TABLE_HISTORY_B || mem_req.table_id == TABLE_HISTORY_I;
  assign table_port = 2'(mem_req.table_id - TABLE_HISTORY_A);
  assign pick_port = sample_pending[0] ? 2'd0 : (sample_pending[1] ? 2'd1 : 2'd2);
  assign shifted_remainder = {remainder[5:0], dividend[33]};
  // a table write past the count changes the entry but not the mean
  assign updated_sum = (work_table && !counted) ? work_sum : work_sum + {6'd0, work_value} - (counted ? {6'd0, old_entry} : 34'd0);
  assign updated_count = (work_table || work_count == HISTORY_FULL) ? work_count : work_count + 7'd1;
  assign difference = {1'b0, response_time[pick_port].ns, response_time[pick_port].frac} - {1'b0, request_time[pick_port].ns, request_time[pick_port].frac};

  always_comb begin
    sample_take = '0;
    if (state == IDLE && !(mem_req.valid && mem_ready)) begin
      sample_take[pick_port] = |sample_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= CLEAR;
      clear_done <= 1'b0;
      mem_ready <= 1'b0;
      mem_rsp <= '0;
      history_enable <= '1;
      history_write <= 1'b1;
      history_address <= '0;
      history_data <= '0;
      history_sum <= '0;
      write_pointer <= '0;
      history_count <= '0;
      mean <= '0;
      mean_count <= '0;
      publish_event <= 1'b0;
    end else begin
      mem_rsp.valid <= 1'b0;
      mem_ready <= 1'b0;
      publish_event <= 1'b0;

      case (state)
        CLEAR: begin
          history_address <= history_address + 6'd1;
          if (&history_address) begin
            history_enable <= '0;
            history_write <= 1'b0;
            clear_done <= 1'b1;
            mem_ready <= 1'b1;
            state <= IDLE;
          end
        end

        IDLE: begin
          mem_ready <= 1'b1;
          if (mem_req.valid && mem_ready) begin
            work_table <= 1'b1;
            work_write <= mem_req.write;
            work_index <= mem_req.index[5:0];
            work_value <= mem_req.wdata[27:0];
            if (table_valid) begin
              work_port <= table_port;
              history_enable[table_port] <= 1'b1;
              history_address <= mem_req.index[5:0];
              mem_ready <= 1'b0;
              state <= READ;
            end else begin
              mem_rsp.valid <= 1'b1;
              mem_rsp.rdata <= '0;
            end
          end else if (|sample_pending) begin
            work_table <= 1'b0;
            work_write <= 1'b1;
            work_port <= pick_port;
            total <= {{17{difference[46]}}, difference};
            seconds_apart <= response_time[pick_port].sec - request_time[pick_port].sec;
            mem_ready <= 1'b0;
            state <= SECONDS;
          end
        end

        // ((t4 - t1) - correction) / 2, in ns with 16 fraction bits until the end
        // t1 arrives as the slot time, with the egress compensation that the request's frame took at its start
        SECONDS: begin
          total <= total + ((seconds_apart == 8'd1) ? SECOND_SCALED : 64'd0) - {{32{request_comp[work_port][31]}}, request_comp[work_port]};
          in_range <= seconds_apart == 8'd0 || seconds_apart == 8'd1;
          state <= CORRECT;
        end

        // the port's correction holds until its next response, at least a frame later
        CORRECT: begin
          total <= total - work_correction;
          state <= CHECK;
        end

        CHECK: begin
          work_value <= total[32:5];
          work_index <= work_pointer;
          if (in_range && total[63:33] == '0) begin
            history_enable[work_port] <= 1'b1;
            history_address <= work_pointer;
            state <= READ;
          end else begin
            mem_ready <= 1'b1;
            state <= IDLE;
          end
        end

        READ: begin
          history_enable <= '0;
          state <= HOLD;
        end

        HOLD: begin
          old_entry <= work_read;
          counted <= work_count == HISTORY_FULL || (work_table && {1'b0, work_index} < work_count);
          if (work_write) begin
            state <= UPDATE;
          end else begin
            mem_rsp.valid <= 1'b1;
            mem_rsp.rdata <= {228'd0, work_read};
            mem_ready <= 1'b1;
            state <= IDLE;
          end
        end

        // the entry that is overwritten leaves the running sum
        UPDATE: begin
          history_enable[work_port] <= 1'b1;
          history_write <= 1'b1;
          history_address <= work_index;
          history_data <= work_value;
          history_sum[work_port] <= updated_sum;
          history_count[work_port] <= updated_count;
          if (!work_table) begin
            write_pointer[work_port] <= work_pointer + 6'd1;
          end
          if (work_table) begin
            mem_rsp.valid <= 1'b1;
          end
          dividend <= updated_sum;
          divisor <= updated_count;
          remainder <= '0;
          divide_step <= '0;
          state <= DIVIDE;
        end

        // restoring division while the history is filling, a shift once it is full
        DIVIDE: begin
          history_enable <= '0;
          history_write <= 1'b0;
          if (divisor == HISTORY_FULL) begin
            dividend <= {6'd0, dividend[33:6]};
            state <= PUBLISH;
          end else if (divisor == 7'd0) begin
            dividend <= '0;
            state <= PUBLISH;
          end else begin
            divide_step <= divide_step + 6'd1;
            if (shifted_remainder >= divisor) begin
              remainder <= 6'(shifted_remainder - divisor);
              dividend <= {dividend[32:0], 1'b1};
            end else begin
              remainder <= shifted_remainder[5:0];
              dividend <= {dividend[32:0], 1'b0};
            end
            if (divide_step == DIVIDE_STEPS - 6'd1) begin
              state <= PUBLISH;
            end
          end
        end

        PUBLISH: begin
          mean[work_port] <= dividend[27:0];
          mean_count[work_port] <= work_count;
          publish_event <= !work_table || counted;
          mem_ready <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // outputs
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      link_delay[p] = {mean[p], 4'd0};
      link_delay_count[p] = mean_count[p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_events <= '0;
      core_events <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        port_events[p].pdelay_req_tx <= request_sent[p];
        port_events[p].pdelay_resp_tx <= answer_sent[p];
        port_events[p].pdelay_resp_rx <= response_seen[p];
      end
      core_events.link_delay_update <= publish_event;
    end
  end

endmodule
