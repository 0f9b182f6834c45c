module atoll_config
  import atoll_pkg::*;
  import atoll_grade_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic request_valid,
  input  logic request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  input  logic [3:0] request_strobe,
  output logic response_valid,
  output logic [31:0] response_data,
  output logic response_error,
  output cfg_t cfg,
  output logic core_ready,
  output logic irq,
  input  local_time_t time_now,
  input  increment_t increment,
  input  logic time_valid,
  input  local_time_t captured_time,
  input  logic [PORTS-1:0][31:0] link_delay,
  input  logic [PORTS-1:0][6:0] link_delay_count,
  input  port_events_t [PORTS-1:0] port_events,
  input  core_events_t core_events,
  input  logic pdelay_clear_done,
  input  logic track_clear_done,
  output mem_req_t pdelay_mem_req,
  input  logic pdelay_mem_ready,
  input  mem_rsp_t pdelay_mem_rsp,
  output mem_req_t track_mem_req,
  input  logic track_mem_ready,
  input  mem_rsp_t track_mem_rsp
);

  localparam logic [31:0] ID_VALUE = 32'h4154_0100;
  localparam logic [30:0] NS_PER_SECOND = 31'd1_000_000_000;
  localparam int PORT_COUNTERS = 10;
  localparam int CORE_COUNTERS = 3;
  localparam int IRQ_BITS = 5;

  // global register words, byte address divided by 4
  localparam logic [5:0] WORD_ID = 6'd0;
  localparam logic [5:0] WORD_CONTROL = 6'd1;
  localparam logic [5:0] WORD_STATUS = 6'd2;
  localparam logic [5:0] WORD_IRQ_STATUS = 6'd3;
  localparam logic [5:0] WORD_IRQ_ENABLE = 6'd4;
  localparam logic [5:0] WORD_INCREMENT_FRAC = 6'd8;
  localparam logic [5:0] WORD_INCREMENT_NS = 6'd9;
  localparam logic [5:0] WORD_ACTIVE_INCREMENT_FRAC = 6'd10;
  localparam logic [5:0] WORD_ACTIVE_INCREMENT_NS = 6'd11;
  localparam logic [5:0] WORD_LOAD_SEC_HIGH = 6'd12;
  localparam logic [5:0] WORD_LOAD_SEC_LOW = 6'd13;
  localparam logic [5:0] WORD_LOAD_NS = 6'd14;
  localparam logic [5:0] WORD_CAPTURE_SEC_HIGH = 6'd16;
  localparam logic [5:0] WORD_CAPTURE_SEC_LOW = 6'd17;
  localparam logic [5:0] WORD_CAPTURE_NS = 6'd18;
  localparam logic [5:0] WORD_CAPTURE_FRAC = 6'd19;
  localparam logic [5:0] WORD_ADJUST_SEC_HIGH = 6'd20;
  localparam logic [5:0] WORD_ADJUST_SEC_LOW = 6'd21;
  localparam logic [5:0] WORD_ADJUST_NS = 6'd22;
  localparam logic [5:0] WORD_SNAPSHOT = 6'd24;
  localparam logic [5:0] WORD_SNAP_SEC_HIGH = 6'd25;
  localparam logic [5:0] WORD_SNAP_SEC_LOW = 6'd26;
  localparam logic [5:0] WORD_SNAP_NS = 6'd27;
  localparam logic [5:0] WORD_TOD_SEC_HIGH = 6'd28;
  localparam logic [5:0] WORD_TOD_SEC_LOW = 6'd29;
  localparam logic [5:0] WORD_TOD_NS = 6'd30;
  localparam logic [5:0] WORD_TOD_OFFSET_SEC_HIGH = 6'd32;
  localparam logic [5:0] WORD_TOD_OFFSET_SEC_LOW = 6'd33;
  localparam logic [5:0] WORD_TOD_OFFSET_NS = 6'd34;
  localparam logic [5:0] WORD_PDELAY_INTERVAL = 6'd36;
  localparam logic [5:0] WORD_SYNC_EXPIRY = 6'd37;
  localparam logic [5:0] WORD_CLOCK_IDENTITY_HIGH = 6'd38;
  localparam logic [5:0] WORD_CLOCK_IDENTITY_LOW = 6'd39;
  localparam logic [5:0] WORD_DOMAIN = 6'd40;
  localparam logic [5:0] WORD_STATS_OVERFLOW = 6'd41;
  localparam logic [5:0] WORD_SYNC_PAIRED = 6'd42;
  localparam logic [5:0] WORD_SYNC_EXPIRED = 6'd43;

  // port register words, offset in the port's block divided by 4
  localparam logic [3:0] PORT_WORD_INGRESS_COMP = 4'd0;
  localparam logic [3:0] PORT_WORD_EGRESS_COMP = 4'd1;
  localparam logic [3:0] PORT_WORD_LINK_DELAY = 4'd2;
  localparam logic [3:0] PORT_WORD_LINK_DELAY_COUNT = 4'd3;
  localparam logic [3:0] PORT_WORD_FIRST_COUNTER = 4'd4;
  localparam logic [3:0] PORT_WORD_LAST_COUNTER = 4'd13;

  typedef enum logic [1:0] {
    KIND_UNMAPPED,
    KIND_GLOBAL,
    KIND_PORT,
    KIND_TABLE
  } kind_t;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ACCESS,
    STATE_MEMORY_REQUEST,
    STATE_MEMORY_WAIT
  } state_t;

  function automatic logic global_mapped(input logic [5:0] word);
    case (word)
      WORD_ID, WORD_CONTROL, WORD_STATUS, WORD_IRQ_STATUS, WORD_IRQ_ENABLE,
      WORD_INCREMENT_FRAC, WORD_INCREMENT_NS, WORD_ACTIVE_INCREMENT_FRAC, WORD_ACTIVE_INCREMENT_NS,
      WORD_LOAD_SEC_HIGH, WORD_LOAD_SEC_LOW, WORD_LOAD_NS,
      WORD_CAPTURE_SEC_HIGH, WORD_CAPTURE_SEC_LOW, WORD_CAPTURE_NS, WORD_CAPTURE_FRAC,
      WORD_ADJUST_SEC_HIGH, WORD_ADJUST_SEC_LOW, WORD_ADJUST_NS,
      WORD_SNAPSHOT, WORD_SNAP_SEC_HIGH, WORD_SNAP_SEC_LOW, WORD_SNAP_NS,
      WORD_TOD_SEC_HIGH, WORD_TOD_SEC_LOW, WORD_TOD_NS,
      WORD_TOD_OFFSET_SEC_HIGH, WORD_TOD_OFFSET_SEC_LOW, WORD_TOD_OFFSET_NS,
      WORD_PDELAY_INTERVAL, WORD_SYNC_EXPIRY, WORD_CLOCK_IDENTITY_HIGH, WORD_CLOCK_IDENTITY_LOW,
      WORD_DOMAIN, WORD_STATS_OVERFLOW, WORD_SYNC_PAIRED, WORD_SYNC_EXPIRED: begin
        return 1'b1;
      end
      default: begin
        return 1'b0;
      end
    endcase
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value, input logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return merged;
  endfunction

  // request capture: each request is held for two core cycles, so only its first is taken
  logic request_seen;
  logic request_start;
  logic pending;
  logic pending_write;
  logic [15:2] pending_address;
  logic [31:0] pending_data;
  logic [3:0] pending_strobe;

  assign request_start = request_valid && !request_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_start) begin
      pending_write <= request_write;
      pending_address <= request_address[15:2];
      pending_data <= request_data;
      pending_strobe <= request_strobe;
    end
  end

  // address decode
  kind_t decoded_kind;
  logic [2:0] decoded_table;
  logic [6:0] decoded_index;
  logic [2:0] decoded_word;
  logic decoded_commit;

  always_comb begin
    decoded_kind = KIND_UNMAPPED;
    decoded_table = TABLE_STATS_A;
    decoded_index = '0;
    decoded_word = '0;
    decoded_commit = 1'b0;

    if (pending_address[15:8] == 8'h00) begin
      if (global_mapped(pending_address[7:2])) begin
        decoded_kind = KIND_GLOBAL;
      end
    end else if (pending_address[15:8] == 8'h01) begin
      if (pending_address[7:6] != 2'd3 && pending_address[5:2] <= PORT_WORD_LAST_COUNTER) begin
        decoded_kind = KIND_PORT;
      end
    end else if (pending_address[15:13] == 3'b010) begin
      case (pending_address[12:11])
        2'b00, 2'b01: begin
          decoded_kind = KIND_TABLE;
          decoded_table = pending_address[11] ? TABLE_STATS_B : TABLE_STATS_A;
          decoded_index = {1'b0, pending_address[10:5]};
          decoded_word = pending_address[4:2];
          decoded_commit = pending_address[4:2] == 3'd7;
        end
        2'b10: begin
          decoded_kind = KIND_TABLE;
          decoded_table = pending_address[10] ? TABLE_PENDING_B : TABLE_PENDING_A;
          decoded_index = pending_address[9:3];
          decoded_word = {2'b00, pending_address[2]};
          decoded_commit = pending_address[2];
        end
        default: begin
          decoded_index = {1'b0, pending_address[7:2]};
          decoded_commit = 1'b1;
          case (pending_address[10:8])
            3'd0: begin
              decoded_kind = KIND_TABLE;
              decoded_table = TABLE_HISTORY_A;
            end
            3'd1: begin
              decoded_kind = KIND_TABLE;
              decoded_table = TABLE_HISTORY_B;
            end
            3'd2: begin
              decoded_kind = KIND_TABLE;
              decoded_table = TABLE_HISTORY_I;
            end
            default: begin
              decoded_kind = KIND_UNMAPPED;
            end
          endcase
        end
      endcase
    end
  end

  // transfer sequencing
  state_t state;
  logic abandon;
  logic start;
  kind_t exec_kind;
  logic exec_write;
  logic [5:0] exec_register;
  logic [31:0] exec_data;
  logic [3:0] exec_strobe;
  logic [2:0] exec_table;
  logic [6:0] exec_index;
  logic [2:0] exec_word;
  logic exec_commit;
  logic needs_memory;
  logic memory_ready;
  logic memory_done;
  logic [255:0] memory_rdata;
  logic finish;

  assign start = state == STATE_IDLE && pending;
  assign needs_memory = exec_kind == KIND_TABLE && (exec_write ? exec_commit : exec_word == 3'd0);
  assign memory_ready = exec_table[2] ? pdelay_mem_ready : track_mem_ready;
  assign memory_done = exec_table[2] ? pdelay_mem_rsp.valid : track_mem_rsp.valid;
  assign memory_rdata = exec_table[2] ? pdelay_mem_rsp.rdata : track_mem_rsp.rdata;
  assign finish = (state == STATE_ACCESS && !needs_memory) || ((state == STATE_MEMORY_REQUEST || state == STATE_MEMORY_WAIT) && memory_done);

  // a request that arrives while another is in progress can only follow a cfg reset,
  // so the older one is finished without a response
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      abandon <= 1'b0;
    end else if (request_start) begin
      pending <= 1'b1;
      abandon <= state != STATE_IDLE || pending;
    end else if (start) begin
      pending <= 1'b0;
      abandon <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (pending) begin
            state <= STATE_ACCESS;
          end
        end

        STATE_ACCESS: begin
          state <= needs_memory ? STATE_MEMORY_REQUEST : STATE_IDLE;
        end

        STATE_MEMORY_REQUEST: begin
          if (memory_done) begin
            state <= STATE_IDLE;
          end else if (memory_ready) begin
            state <= STATE_MEMORY_WAIT;
          end
        end

        default: begin
          if (memory_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // a request that reaches the core while it clears its SRAMs is refused without effect
  always_ff @(posedge clk) begin
    if (rst) begin
      exec_kind <= KIND_UNMAPPED;
      exec_write <= 1'b0;
      exec_table <= TABLE_STATS_A;
      exec_word <= '0;
      exec_commit <= 1'b0;
    end else if (start) begin
      exec_kind <= core_ready ? decoded_kind : KIND_UNMAPPED;
      exec_write <= pending_write;
      exec_table <= decoded_table;
      exec_word <= decoded_word;
      exec_commit <= decoded_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      exec_register <= pending_address[7:2];
      exec_data <= pending_data;
      exec_strobe <= pending_strobe;
      exec_index <= decoded_index;
    end
  end

  logic global_write;
  logic port_write;
  logic table_write;
  logic [5:0] global_word;
  logic [1:0] port_index;
  logic [3:0] port_word;

  assign global_word = exec_register;
  assign port_index = exec_register[5:4];
  assign port_word = exec_register[3:0];
  assign global_write = state == STATE_ACCESS && exec_kind == KIND_GLOBAL && exec_write;
  assign port_write = state == STATE_ACCESS && exec_kind == KIND_PORT && exec_write;
  assign table_write = state == STATE_ACCESS && exec_kind == KIND_TABLE && exec_write;

  // event counters
  port_events_t [PORTS-1:0] port_events_seen;
  core_events_t core_events_seen;
  logic [PORTS-1:0][PORT_COUNTERS-1:0][31:0] port_counter;
  logic [CORE_COUNTERS-1:0][31:0] core_counter;
  logic [CORE_COUNTERS-1:0] core_count_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_events_seen <= '0;
      core_events_seen <= '0;
    end else begin
      port_events_seen <= port_events;
      core_events_seen <= core_events;
    end
  end

  // counter k of a port counts field k of port_events_t, rx_frame first
  always_ff @(posedge clk) begin
    if (rst) begin
      port_counter <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k < PORT_COUNTERS; k++) begin
          if (port_events_seen[p][PORT_COUNTERS-1-k]) begin
            port_counter[p][k] <= port_counter[p][k] + 32'd1;
          end
        end
      end
    end
  end

  assign core_count_event[0] = core_events_seen.stats_overflow;
  assign core_count_event[1] = core_events_seen.sync_paired;
  assign core_count_event[2] = core_events_seen.sync_expired;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_counter <= '0;
    end else begin
      for (int k = 0; k < CORE_COUNTERS; k++) begin
        if (core_count_event[k]) begin
          core_counter[k] <= core_counter[k] + 32'd1;
        end
      end
    end
  end

  // interrupts
  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_enable;
  logic [IRQ_BITS-1:0] irq_set;
  logic [IRQ_BITS-1:0] irq_clear;
  logic [PORTS-1:0] port_tx_abort;
  logic [PORTS-1:0] port_rx_loss;

  for (genvar p = 0; p < PORTS; p++) begin : g_irq_source
    assign port_tx_abort[p] = port_events_seen[p].tx_abort;
    assign port_rx_loss[p] = port_events_seen[p].rx_dropped || port_events_seen[p].rx_overflow;
  end

  assign irq_set[0] = core_events_seen.link_delay_update;
  assign irq_set[1] = core_events_seen.stats_overflow;
  assign irq_set[2] = |port_tx_abort;
  assign irq_set[3] = |port_rx_loss;
  assign irq_set[4] = core_events_seen.sync_expired;
  assign irq_clear = (global_write && global_word == WORD_IRQ_STATUS && exec_strobe[0]) ? exec_data[IRQ_BITS-1:0] : '0;

  // a new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq <= |(irq_status & irq_enable);
    end
  end

  // snapshot and time of day
  logic [47:0] snap_sec;
  logic [29:0] snap_ns;
  logic [47:0] tod_offset_sec;
  logic [29:0] tod_offset_ns;
  logic [47:0] tod_sec_sum;
  logic [30:0] tod_ns_sum;
  logic [30:0] tod_ns_wrapped;
  logic tod_wrap;
  logic [47:0] tod_sec;
  logic [29:0] tod_ns;

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_sec <= '0;
      snap_ns <= '0;
    end else if (global_write && global_word == WORD_SNAPSHOT) begin
      snap_sec <= time_now.sec;
      snap_ns <= time_now.ns;
    end
  end

  assign tod_ns_wrapped = tod_ns_sum - NS_PER_SECOND;
  assign tod_wrap = !tod_ns_wrapped[30];

  always_ff @(posedge clk) begin
    tod_sec_sum <= snap_sec + tod_offset_sec;
    tod_ns_sum <= {1'b0, snap_ns} + {1'b0, tod_offset_ns};
    tod_sec <= tod_sec_sum + 48'(tod_wrap);
    tod_ns <= tod_wrap ? tod_ns_wrapped[29:0] : tod_ns_sum[29:0];
  end

  // read values, selected by the pending address and registered when the request
  // starts; only the register block writes these registers, and a write ends before
  // the next request starts, so the registered value equals the value at access
  logic [5:0] read_word;
  logic [1:0] read_port;
  logic [3:0] read_port_word;
  logic [31:0] read_value;
  logic [31:0] control_value;
  logic [31:0] global_value;
  logic [3:0][15:0][31:0] port_values;
  logic [31:0] port_value;
  logic [31:0] global_merged;
  logic [31:0] port_merged;

  assign control_value = {19'd0, cfg.load_arm, 3'd0, cfg.sync_enable, 1'b0, cfg.pdelay_enable, 1'b0, cfg.port_enable};

  assign read_word = pending_address[7:2];
  assign read_port = pending_address[7:6];
  assign read_port_word = pending_address[5:2];

  always_comb begin
    case (read_word)
      WORD_ID: global_value = ID_VALUE;
      WORD_CONTROL: global_value = control_value;
      WORD_STATUS: global_value = {30'd0, time_valid, core_ready};
      WORD_IRQ_STATUS: global_value = {27'd0, irq_status};
      WORD_IRQ_ENABLE: global_value = {27'd0, irq_enable};
      WORD_INCREMENT_FRAC: global_value = cfg.increment_stage[31:0];
      WORD_INCREMENT_NS: global_value = {28'd0, cfg.increment_stage[35:32]};
      WORD_ACTIVE_INCREMENT_FRAC: global_value = increment[31:0];
      WORD_ACTIVE_INCREMENT_NS: global_value = {28'd0, increment[35:32]};
      WORD_LOAD_SEC_HIGH: global_value = {16'd0, cfg.load_sec[47:32]};
      WORD_LOAD_SEC_LOW: global_value = cfg.load_sec[31:0];
      WORD_LOAD_NS: global_value = {2'd0, cfg.load_ns};
      WORD_CAPTURE_SEC_HIGH: global_value = {16'd0, captured_time.sec[47:32]};
      WORD_CAPTURE_SEC_LOW: global_value = captured_time.sec[31:0];
      WORD_CAPTURE_NS: global_value = {2'd0, captured_time.ns};
      WORD_CAPTURE_FRAC: global_value = captured_time.frac;
      WORD_ADJUST_SEC_HIGH: global_value = {16'd0, cfg.adjust_sec[47:32]};
      WORD_ADJUST_SEC_LOW: global_value = cfg.adjust_sec[31:0];
      WORD_ADJUST_NS: global_value = {2'd0, cfg.adjust_ns};
      WORD_SNAP_SEC_HIGH: global_value = {16'd0, snap_sec[47:32]};
      WORD_SNAP_SEC_LOW: global_value = snap_sec[31:0];
      WORD_SNAP_NS: global_value = {2'd0, snap_ns};
      WORD_TOD_SEC_HIGH: global_value = {16'd0, tod_sec[47:32]};
      WORD_TOD_SEC_LOW: global_value = tod_sec[31:0];
      WORD_TOD_NS: global_value = {2'd0, tod_ns};
      WORD_TOD_OFFSET_SEC_HIGH: global_value = {16'd0, tod_offset_sec[47:32]};
      WORD_TOD_OFFSET_SEC_LOW: global_value = tod_offset_sec[31:0];
      WORD_TOD_OFFSET_NS: global_value = {2'd0, tod_offset_ns};
      WORD_PDELAY_INTERVAL: global_value = cfg.pdelay_interval;
      WORD_SYNC_EXPIRY: global_value = cfg.sync_expiry;
      WORD_CLOCK_IDENTITY_HIGH: global_value = cfg.clock_identity[63:32];
      WORD_CLOCK_IDENTITY_LOW: global_value = cfg.clock_identity[31:0];
      WORD_DOMAIN: global_value = {24'd0, cfg.domain_number};
      WORD_STATS_OVERFLOW: global_value = core_counter[0];
      WORD_SYNC_PAIRED: global_value = core_counter[1];
      WORD_SYNC_EXPIRED: global_value = core_counter[2];
      default: global_value = '0;
    endcase
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port_values
    assign port_values[p][PORT_WORD_INGRESS_COMP] = cfg.ingress_comp[p];
    assign port_values[p][PORT_WORD_EGRESS_COMP] = cfg.egress_comp[p];
    assign port_values[p][PORT_WORD_LINK_DELAY] = link_delay[p];
    assign port_values[p][PORT_WORD_LINK_DELAY_COUNT] = {25'd0, link_delay_count[p]};
    for (genvar k = 0; k < PORT_COUNTERS; k++) begin : g_counter
      assign port_values[p][PORT_WORD_FIRST_COUNTER+k] = port_counter[p][k];
    end
    assign port_values[p][14] = '0;
    assign port_values[p][15] = '0;
  end

  assign port_values[3] = '0;

  assign port_value = port_values[read_port][read_port_word];

  always_ff @(posedge clk) begin
    if (start) begin
      read_value <= pending_address[8] ? port_value : global_value;
    end
  end

  assign global_merged = merge_bytes(read_value, exec_data, exec_strobe);
  assign port_merged = merge_bytes(read_value, exec_data, exec_strobe);

  // configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg.port_enable <= '0;
      cfg.pdelay_enable <= '0;
      cfg.sync_enable <= 1'b0;
      cfg.load_arm <= 1'b0;
      cfg.increment_stage <= NOMINAL_INCREMENT;
      cfg.load_sec <= '0;
      cfg.load_ns <= '0;
      cfg.adjust_strobe <= 1'b0;
      cfg.adjust_sec <= '0;
      cfg.adjust_ns <= '0;
      cfg.pdelay_interval <= PDELAY_INTERVAL_RESET;
      cfg.sync_expiry <= SYNC_EXPIRY_RESET;
      cfg.clock_identity <= '0;
      cfg.domain_number <= '0;
      irq_enable <= '0;
      tod_offset_sec <= '0;
      tod_offset_ns <= '0;
      cfg.ingress_comp <= '0;
      cfg.egress_comp <= '0;
    end else begin
      cfg.adjust_strobe <= global_write && global_word == WORD_ADJUST_NS;
      if (global_write) begin
        case (global_word)
          WORD_CONTROL: begin
            cfg.port_enable <= global_merged[2:0];
            cfg.pdelay_enable <= global_merged[6:4];
            cfg.sync_enable <= global_merged[8];
            cfg.load_arm <= global_merged[12];
          end
          WORD_IRQ_ENABLE: irq_enable <= global_merged[IRQ_BITS-1:0];
          WORD_INCREMENT_FRAC: cfg.increment_stage[31:0] <= global_merged;
          WORD_INCREMENT_NS: cfg.increment_stage[35:32] <= global_merged[3:0];
          WORD_LOAD_SEC_HIGH: cfg.load_sec[47:32] <= global_merged[15:0];
          WORD_LOAD_SEC_LOW: cfg.load_sec[31:0] <= global_merged;
          WORD_LOAD_NS: cfg.load_ns <= global_merged[29:0];
          WORD_ADJUST_SEC_HIGH: cfg.adjust_sec[47:32] <= global_merged[15:0];
          WORD_ADJUST_SEC_LOW: cfg.adjust_sec[31:0] <= global_merged;
          WORD_ADJUST_NS: cfg.adjust_ns <= global_merged[29:0];
          WORD_TOD_OFFSET_SEC_HIGH: tod_offset_sec[47:32] <= global_merged[15:0];
          WORD_TOD_OFFSET_SEC_LOW: tod_offset_sec[31:0] <= global_merged;
          WORD_TOD_OFFSET_NS: tod_offset_ns <= global_merged[29:0];
          WORD_PDELAY_INTERVAL: cfg.pdelay_interval <= global_merged;
          WORD_SYNC_EXPIRY: cfg.sync_expiry <= global_merged;
          WORD_CLOCK_IDENTITY_HIGH: cfg.clock_identity[63:32] <= global_merged;
          WORD_CLOCK_IDENTITY_LOW: cfg.clock_identity[31:0] <= global_merged;
          WORD_DOMAIN: cfg.domain_number <= global_merged[7:0];
          default: begin
          end
        endcase
      end
      if (port_write && port_word == PORT_WORD_INGRESS_COMP) begin
        cfg.ingress_comp[port_index] <= port_merged;
      end
      if (port_write && port_word == PORT_WORD_EGRESS_COMP) begin
        cfg.egress_comp[port_index] <= port_merged;
      end
    end
  end

  // table staging, read latch and sequencer requests; the staging register is the
  // write data of a commit, because nothing else writes it while a request is open
  logic [7:0][31:0] staging;
  logic [7:0][31:0] staging_next;
  logic [7:0][31:0] read_latch;
  logic track_request_valid;
  logic pdelay_request_valid;
  logic memory_write;
  logic [2:0] memory_table;
  logic [6:0] memory_index;

  always_comb begin
    staging_next = staging;
    staging_next[exec_word] = merge_bytes(staging[exec_word], exec_data, exec_strobe);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      staging <= '0;
    end else if (table_write) begin
      staging <= staging_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_latch <= '0;
    end else if (state != STATE_ACCESS && state != STATE_IDLE && memory_done && !exec_write) begin
      read_latch <= memory_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      track_request_valid <= 1'b0;
      pdelay_request_valid <= 1'b0;
    end else if (state == STATE_ACCESS && needs_memory) begin
      track_request_valid <= !exec_table[2];
      pdelay_request_valid <= exec_table[2];
    end else begin
      track_request_valid <= track_request_valid && !track_mem_ready;
      pdelay_request_valid <= pdelay_request_valid && !pdelay_mem_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_ACCESS && needs_memory) begin
      memory_write <= exec_write;
      memory_table <= exec_table;
      memory_index <= exec_index;
    end
  end

  assign track_mem_req.valid = track_request_valid;
  assign track_mem_req.write = memory_write;
  assign track_mem_req.table_id = memory_table;
  assign track_mem_req.index = memory_index;
  assign track_mem_req.wdata = staging;
  assign pdelay_mem_req.valid = pdelay_request_valid;
  assign pdelay_mem_req.write = memory_write;
  assign pdelay_mem_req.table_id = memory_table;
  assign pdelay_mem_req.index = memory_index;
  assign pdelay_mem_req.wdata = staging;

  // response, held for two core cycles so that exactly one cfg edge samples it
  logic [31:0] finish_data;
  logic finish_error;
  logic response_held;

  always_comb begin
    finish_data = '0;
    finish_error = 1'b0;
    if (state != STATE_ACCESS) begin
      if (!exec_write) begin
        finish_data = memory_rdata[31:0];
      end
    end else begin
      case (exec_kind)
        KIND_GLOBAL, KIND_PORT: begin
          if (!exec_write) begin
            finish_data = read_value;
          end
        end
        KIND_TABLE: begin
          if (!exec_write) begin
            finish_data = read_latch[exec_word];
          end
        end
        default: begin
          finish_error = 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
      response_held <= 1'b0;
    end else if (request_start) begin
      response_valid <= 1'b0;
      response_held <= 1'b0;
    end else if (finish && !abandon) begin
      response_valid <= 1'b1;
      response_held <= 1'b0;
    end else if (response_valid && !response_held) begin
      response_held <= 1'b1;
    end else begin
      response_valid <= 1'b0;
      response_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      response_data <= finish_data;
      response_error <= finish_error;
    end
  end

  // byte lanes within a word and fractions of a nanosecond are not visible here
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{request_address[1:0], time_now.frac};
  /* verilator lint_on UNUSEDSIGNAL */

  // core ready once out of reset and every SRAM is cleared
  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= pdelay_clear_done && track_clear_done;
    end
  end

endmodule
