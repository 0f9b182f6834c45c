module atoll_tx_grid
  import atoll_pkg::*;
(
  input  logic tx_clk,
  input  logic tx_rst,
  input  logic [15:0] count_gray,
  input  logic count_valid,
  output logic [31:0] slot_count,
  input  logic core_clk,
  input  logic core_rst,
  input  local_time_t time_now,
  input  increment_t increment,
  input  logic [15:0] cycle_count,
  input  logic time_step,
  output slot_ref_t slot_ref
);

  localparam logic [30:0] NS_PER_SECOND = 31'd1_000_000_000;

  // a sample taken at tx edge e holds the count of the core edge before the last one, so
  // the core position of edge e is the sample plus 1.5 cycles on average (0.5 for the
  // sampling phase, 1 for the re-register in the time copy). the two synchronizer stages
  // and the two stages below are taken out by tagging each sample with the slot of edge e.
  localparam logic [41:0] SAMPLE_CENTRE = 42'd1536;
  localparam logic [31:0] SAMPLE_SLOT_DELAY = 32'd6;

  // the bundle is loaded 1,026 cycles after the first sample of its window, so its slot follows from the count
  localparam logic [31:0] BUNDLE_SLOT_LAG = 32'd2 * 32'd1026 - 32'd1023 + SAMPLE_SLOT_DELAY;

  // rebase targets: a new anchor is placed this many slots ahead of the generator, or
  // ahead of the measured reference when the generator is not running yet
  localparam logic [31:0] REBASE_LEAD = 32'd192;
  localparam logic [31:0] FIRST_ANCHOR_LEAD = 32'd3072;
  // three entries cover the cycle in which the generator takes a new base; with two the
  // reference falls behind the slots
  localparam int FIFO_DEPTH = 3;
  localparam int FIFO_INDEX = $clog2(FIFO_DEPTH);

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // transmit side: slot numbers
  logic tx_active;

  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      tx_active <= 1'b0;
      slot_count <= '0;
    end else begin
      tx_active <= 1'b1;
      slot_count <= slot_count + 32'd2;
    end
  end

  // transmit side: sampled core count, unwrapped
  logic [15:0] sample;
  logic sample_valid;
  logic [31:0] unwrapped;
  logic unwrapped_valid;

  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      sample <= '0;
      sample_valid <= 1'b0;
    end else begin
      sample <= gray_to_binary(count_gray);
      sample_valid <= count_valid;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (tx_rst || !sample_valid) begin
      unwrapped <= '0;
      unwrapped_valid <= 1'b0;
    end else begin
      unwrapped <= unwrapped_valid ? unwrapped + {16'd0, sample - unwrapped[15:0]} : {16'd0, sample};
      unwrapped_valid <= 1'b1;
    end
  end

  // transmit side: average over 1,024 samples
  logic [9:0] window_index;
  logic [31:0] window_base;
  logic [22:0] window_sum;
  logic window_done;
  logic [11:0] sample_offset;

  assign sample_offset = 12'(unwrapped - window_base);

  always_ff @(posedge tx_clk) begin
    if (tx_rst || !unwrapped_valid) begin
      window_index <= '0;
      window_base <= '0;
      window_sum <= '0;
      window_done <= 1'b0;
    end else begin
      window_index <= window_index + 10'd1;
      window_done <= window_index == 10'd1023;

      if (window_index == 10'd0) begin
        window_base <= unwrapped;
        window_sum <= '0;
      end else begin
        window_sum <= window_sum + 23'(sample_offset);
      end
    end
  end

  // transmit side: reference count at the window centre, period, and the bundle. the window's sum and
  // base are still whole in the cycle that restarts the window.
  logic [41:0] reference_count;
  logic reference_ready;
  logic [41:0] previous_count;
  logic have_previous;
  logic [41:0] block_count;
  logic have_block;
  logic [5:0] window_number;
  logic [27:0] ratio;
  logic ratio_from_block;
  logic measured;
  logic ratio_ready;
  logic publish;
  logic bundle_toggle;
  logic bundle_valid;
  logic [25:0] bundle_count;
  logic [31:0] bundle_slot;
  logic [24:0] bundle_step;
  logic [21:0] window_step;
  logic [27:0] block_step;

  assign window_step = 22'(reference_count - previous_count);
  assign block_step = 28'(reference_count - block_count);

  always_ff @(posedge tx_clk) begin
    if (tx_rst || !unwrapped_valid) begin
      reference_count <= '0;
      reference_ready <= 1'b0;
      previous_count <= '0;
      have_previous <= 1'b0;
      block_count <= '0;
      have_block <= 1'b0;
      window_number <= '0;
      ratio <= '0;
      ratio_from_block <= 1'b0;
      measured <= 1'b0;
      ratio_ready <= 1'b0;
      publish <= 1'b0;
      bundle_valid <= 1'b0;
    end else begin
      reference_ready <= window_done;
      if (window_done) begin
        reference_count <= {window_base, 10'd0} + 42'(window_sum) + SAMPLE_CENTRE;
      end

      ratio_ready <= reference_ready;
      if (reference_ready) begin
        previous_count <= reference_count;
        have_previous <= 1'b1;
        window_number <= window_number + 6'd1;

        // one window gives a first period, 64 windows the one that is kept
        if (have_previous && window_number == 6'd0 && have_block) begin
          ratio <= block_step;
          ratio_from_block <= 1'b1;
        end else if (have_previous && !ratio_from_block) begin
          ratio <= {window_step, 6'd0};
        end

        if (window_number == 6'd0) begin
          block_count <= reference_count;
          have_block <= 1'b1;
        end

        if (have_previous) begin
          measured <= 1'b1;
        end
      end

      publish <= ratio_ready;
      if (ratio_ready) begin
        bundle_valid <= measured;
        bundle_count <= reference_count[25:0];
        bundle_slot <= slot_count - BUNDLE_SLOT_LAG;
        bundle_step <= ratio[27:3];
      end
    end
  end

  // the toggle moves one cycle after the bundle, which then holds for 1,024 cycles
  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      bundle_toggle <= 1'b0;
    end else if (publish) begin
      bundle_toggle <= !bundle_toggle;
    end
  end

  // core side: bundle capture
  logic tx_active_at_core;
  logic toggle_at_core;
  logic toggle_seen;
  logic new_bundle;
  logic captured_valid;
  logic [25:0] captured_count;
  logic [31:0] captured_slot;
  logic [24:0] captured_step;
  logic [15:0] bundle_age;
  logic have_bundle;

  atoll_sync #(.WIDTH(2)) u_bundle_sync (
    .clk(core_clk),
    .d({tx_active, bundle_toggle}),
    .q({tx_active_at_core, toggle_at_core})
  );

  assign new_bundle = toggle_at_core != toggle_seen;

  always_ff @(posedge core_clk) begin
    toggle_seen <= toggle_at_core;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || !tx_active_at_core) begin
      captured_valid <= 1'b0;
      captured_count <= '0;
      captured_slot <= '0;
      captured_step <= '0;
      bundle_age <= '0;
    end else if (new_bundle) begin
      captured_valid <= bundle_valid;
      captured_count <= bundle_count;
      captured_slot <= bundle_slot;
      captured_step <= bundle_step;
      bundle_age <= '0;
    end else if (!bundle_age[15]) begin
      bundle_age <= bundle_age + 16'd1;
    end
  end

  assign have_bundle = captured_valid && !bundle_age[14];

  // core side: shared serial multiplier, product = a x b after 36 steps. b is shifted out of the low
  // half as the product's low bits are shifted in.
  logic [31:0] multiplier_a;
  logic [31:0] product_high;
  logic [35:0] product_low;
  logic [5:0] multiplier_steps;
  logic multiplier_start;
  logic [31:0] start_a;
  logic [35:0] start_b;
  logic [32:0] partial_sum;
  logic multiplier_done;
  logic [67:0] product;

  assign partial_sum = {1'b0, product_high} + (product_low[0] ? {1'b0, multiplier_a} : 33'd0);
  assign multiplier_done = multiplier_steps == 6'd0;
  assign product = {product_high, product_low};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      multiplier_steps <= '0;
      multiplier_a <= '0;
      product_high <= '0;
      product_low <= '0;
    end else if (multiplier_start) begin
      multiplier_a <= start_a;
      product_high <= '0;
      product_low <= start_b;
      multiplier_steps <= 6'd36;
    end else if (!multiplier_done) begin
      product_high <= partial_sum[32:1];
      product_low <= {partial_sum[0], product_low[35:1]};
      multiplier_steps <= multiplier_steps - 6'd1;
    end
  end

  // core side: anchor computation, in the registers that hold the anchor until it is taken
  typedef enum logic [3:0] {
    REBASE_IDLE,
    REBASE_POSITION,
    REBASE_PERIOD,
    REBASE_SNAPSHOT,
    REBASE_OFFSET,
    REBASE_FRACTION,
    REBASE_NANOSECOND,
    REBASE_WRAP,
    REBASE_SECOND
  } rebase_state_t;

  rebase_state_t rebase_state;
  logic restart;
  logic rebase_error;
  logic gen_active;
  logic [31:0] gen_slot;
  logic [31:0] target_choice;
  logic [31:0] target_span;
  logic [25:0] rebase_count;
  logic [39:0] target_distance;
  logic [7:0] lead_left;
  logic frac_carry;
  logic ns_sum_high;
  logic [30:0] ns_wrapped;
  logic second_carry;
  logic anchor_ready;
  logic [31:0] anchor_slot;
  logic [39:0] anchor_position;
  local_time_t anchor_time;
  increment_t anchor_period;
  logic [24:0] anchor_step;
  logic anchor_take;

  assign target_choice = gen_active ? gen_slot + REBASE_LEAD : captured_slot + FIRST_ANCHOR_LEAD;
  assign target_span = target_choice - captured_slot;
  assign target_distance = anchor_position - {cycle_count, 24'd0};
  assign ns_wrapped = {ns_sum_high, anchor_time.ns} - NS_PER_SECOND;

  always_comb begin
    multiplier_start = 1'b0;
    start_a = '0;
    start_b = '0;
    rebase_error = 1'b0;

    case (rebase_state)
      REBASE_IDLE: begin
        if (have_bundle && !anchor_ready) begin
          if (target_span[31:14] != '0) begin
            rebase_error = 1'b1;
          end else begin
            multiplier_start = 1'b1;
            start_a = {7'd0, captured_step};
            start_b = {22'd0, target_span[13:0]};
          end
        end
      end

      // the period is formed before the snapshot, with the increment of that cycle; the two increments
      // differ only across a time load
      REBASE_POSITION: begin
        if (multiplier_done) begin
          multiplier_start = 1'b1;
          start_a = {7'd0, anchor_step};
          start_b = increment;
        end
      end

      REBASE_SNAPSHOT: begin
        if (target_distance[39:36] != 4'd0) begin
          rebase_error = 1'b1;
        end else begin
          multiplier_start = 1'b1;
          start_a = target_distance[35:4];
          start_b = increment;
        end
      end

      default: begin
      end
    endcase
  end

  // a time load or adjustment abandons the anchor being computed, whose snapshot may be of the old time
  always_ff @(posedge core_clk) begin
    if (restart || rebase_error || time_step) begin
      rebase_state <= REBASE_IDLE;
      anchor_ready <= 1'b0;
    end else begin
      if (anchor_take) begin
        anchor_ready <= 1'b0;
      end

      case (rebase_state)
        REBASE_IDLE: begin
          if (multiplier_start) begin
            anchor_slot <= target_choice;
            anchor_step <= captured_step;
            rebase_count <= captured_count;
            rebase_state <= REBASE_POSITION;
          end
        end

        REBASE_POSITION: begin
          if (multiplier_done) begin
            anchor_position <= {rebase_count, 14'd0} + product[39:0];
            rebase_state <= REBASE_PERIOD;
          end
        end

        REBASE_PERIOD: begin
          if (multiplier_done) begin
            anchor_period <= product[59:24];
            rebase_state <= REBASE_SNAPSHOT;
          end
        end

        REBASE_SNAPSHOT: begin
          anchor_time <= time_now;
          rebase_state <= REBASE_OFFSET;
        end

        REBASE_OFFSET: begin
          if (multiplier_done) begin
            rebase_state <= REBASE_FRACTION;
          end
        end

        // the offset product is the last one, so it stays in the multiplier until the next rebase
        REBASE_FRACTION: begin
          {frac_carry, anchor_time.frac} <= {1'b0, anchor_time.frac} + {1'b0, product[51:20]};
          rebase_state <= REBASE_NANOSECOND;
        end

        REBASE_NANOSECOND: begin
          {ns_sum_high, anchor_time.ns} <= {1'b0, anchor_time.ns} + {15'd0, product[67:52]} + {30'd0, frac_carry};
          rebase_state <= REBASE_WRAP;
        end

        REBASE_WRAP: begin
          if (!ns_wrapped[30]) begin
            anchor_time.ns <= ns_wrapped[29:0];
          end
          second_carry <= !ns_wrapped[30];
          rebase_state <= REBASE_SECOND;
        end

        REBASE_SECOND: begin
          if (second_carry) begin
            anchor_time.sec <= anchor_time.sec + 48'd1;
          end
          anchor_ready <= 1'b1;
          rebase_state <= REBASE_IDLE;
        end

        default: begin
          rebase_state <= REBASE_IDLE;
        end
      endcase
    end
  end

  // core side: slot generator, one slot a cycle, running a few slots ahead of the consumer
  logic [19:0] position_low;
  logic [19:0] position_high;
  logic position_carry;
  logic [31:0] offset_frac;
  logic [15:0] offset_ns;
  logic offset_carry;
  logic [29:0] gen_base_ns;
  logic [31:0] gen_base_frac;
  logic gen_tag;
  logic [1:0][47:0] base_second;
  logic [24:0] gen_step;
  increment_t gen_period;
  logic gen_hold;
  logic gen_room;
  logic gen_emit;
  logic slot_valid;
  logic [20:0] position_low_sum;
  logic [32:0] offset_frac_sum;
  logic [FIFO_INDEX:0] fifo_count;
  logic [39:0] position_now;

  // the slot stage holds a complete time, so a new base can be taken while a slot is in flight
  assign anchor_take = anchor_ready && (!gen_active || lead_left == 8'd0);
  assign gen_hold = gen_active && (rebase_state != REBASE_IDLE || anchor_ready) && lead_left == 8'd0;
  assign gen_room = 4'(fifo_count) + 4'(slot_valid) < 4'(FIFO_DEPTH);
  assign gen_emit = gen_active && !gen_hold && gen_room;
  assign position_low_sum = {1'b0, position_low} + {1'b0, gen_step[19:0]};
  assign offset_frac_sum = {1'b0, offset_frac} + {1'b0, gen_period[31:0]};
  assign position_now = {position_high + {19'd0, position_carry}, position_low};

  // slots the generator may still emit before it reaches the anchor being computed
  always_ff @(posedge core_clk) begin
    if (restart || time_step) begin
      lead_left <= '0;
    end else if (rebase_state == REBASE_IDLE && multiplier_start) begin
      lead_left <= 8'(REBASE_LEAD) - 8'(gen_emit);
    end else if (gen_emit && lead_left != 8'd0) begin
      lead_left <= lead_left - 8'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (restart) begin
      gen_active <= 1'b0;
      gen_tag <= 1'b0;
    end else if (anchor_take) begin
      gen_active <= 1'b1;
      gen_slot <= anchor_slot;
      position_low <= anchor_position[19:0];
      position_high <= anchor_position[39:20];
      position_carry <= 1'b0;
      offset_frac <= '0;
      offset_ns <= '0;
      offset_carry <= 1'b0;
      gen_base_ns <= anchor_time.ns;
      gen_base_frac <= anchor_time.frac;
      gen_tag <= !gen_tag;
      base_second[!gen_tag] <= anchor_time.sec;
      gen_step <= anchor_step;
      gen_period <= anchor_period;
    end else if (gen_emit) begin
      gen_slot <= gen_slot + 32'd1;
      position_low <= position_low_sum[19:0];
      position_high <= position_high + {15'd0, gen_step[24:20]} + {19'd0, position_carry};
      position_carry <= position_low_sum[20];
      offset_frac <= offset_frac_sum[31:0];
      offset_ns <= offset_ns + {12'd0, gen_period[35:32]} + {15'd0, offset_carry};
      offset_carry <= offset_frac_sum[32];
    end
  end

  // bases taken before the last time load or adjustment; their slots are published as not valid, so that no
  // frame start is decided on them
  logic [1:0] base_stale;

  always_ff @(posedge core_clk) begin
    if (restart) begin
      base_stale <= '0;
    end else if (time_step) begin
      base_stale <= '1;
    end else if (anchor_take) begin
      base_stale[!gen_tag] <= 1'b0;
    end
  end

  // core side: slot time, one stage
  logic slot_tag;
  logic [15:0] slot_start_cycle;
  logic [32:0] slot_frac_sum;
  logic [31:0] slot_frac;
  logic [30:0] slot_ns_sum;
  logic [30:0] slot_ns_wrapped;

  assign slot_frac_sum = {1'b0, gen_base_frac} + {1'b0, offset_frac};
  assign slot_ns_wrapped = slot_ns_sum - NS_PER_SECOND;

  always_ff @(posedge core_clk) begin
    if (restart) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= gen_emit;
      slot_tag <= gen_tag;
      slot_start_cycle <= position_now[39:24] + {15'd0, |position_now[23:0]};
      slot_frac <= slot_frac_sum[31:0];
      slot_ns_sum <= {1'b0, gen_base_ns} + {15'd0, offset_ns} +
                     {29'd0, slot_frac_sum[32] && offset_carry, slot_frac_sum[32] ^ offset_carry};
    end
  end

  // core side: slots waiting for their start cycle
  logic [FIFO_DEPTH-1:0][15:0] fifo_start_cycle;
  logic [FIFO_DEPTH-1:0][29:0] fifo_ns;
  logic [FIFO_DEPTH-1:0][31:0] fifo_frac;
  logic [FIFO_DEPTH-1:0] fifo_next_second;
  logic [FIFO_DEPTH-1:0] fifo_tag;
  logic [FIFO_INDEX-1:0] fifo_write;
  logic [FIFO_INDEX-1:0] fifo_read;
  logic [31:0] head_slot;
  logic [15:0] head_start_cycle;
  logic [29:0] head_ns;
  logic [31:0] head_frac;
  logic head_next_second;
  logic head_tag;
  logic pop;

  // entries are selected by comparison, as an index into three entries could name a fourth
  always_comb begin
    head_start_cycle = fifo_start_cycle[0];
    head_ns = fifo_ns[0];
    head_frac = fifo_frac[0];
    head_next_second = fifo_next_second[0];
    head_tag = fifo_tag[0];
    for (int i = 1; i < FIFO_DEPTH; i++) begin
      if (32'(fifo_read) == i) begin
        head_start_cycle = fifo_start_cycle[i];
        head_ns = fifo_ns[i];
        head_frac = fifo_frac[i];
        head_next_second = fifo_next_second[i];
        head_tag = fifo_tag[i];
      end
    end
  end

  assign pop = fifo_count != '0 && $signed(cycle_count + 16'd2 - head_start_cycle) >= 0;

  // an entry keeps only whether it lies in the second after its base
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (slot_valid && 32'(fifo_write) == i) begin
        fifo_start_cycle[i] <= slot_start_cycle;
        fifo_ns[i] <= slot_ns_wrapped[30] ? slot_ns_sum[29:0] : slot_ns_wrapped[29:0];
        fifo_frac[i] <= slot_frac;
        fifo_next_second[i] <= !slot_ns_wrapped[30];
        fifo_tag[i] <= slot_tag;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (restart) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      slot_ref <= '0;
    end else begin
      if (slot_valid) begin
        fifo_write <= (32'(fifo_write) == FIFO_DEPTH - 1) ? '0 : fifo_write + 1'b1;
      end
      if (pop) begin
        fifo_read <= (32'(fifo_read) == FIFO_DEPTH - 1) ? '0 : fifo_read + 1'b1;
      end
      fifo_count <= fifo_count + (FIFO_INDEX+1)'(slot_valid) - (FIFO_INDEX+1)'(pop);

      if (anchor_ready && !gen_active) begin
        head_slot <= anchor_slot;
      end else if (pop) begin
        head_slot <= head_slot + 32'd1;
      end

      if (pop) begin
        slot_ref.valid <= !base_stale[head_tag] && !time_step;
        slot_ref.slot <= head_slot;
        slot_ref.slot_time.sec <= base_second[head_tag] + {47'd0, head_next_second};
        slot_ref.slot_time.ns <= head_ns;
        slot_ref.slot_time.frac <= head_frac;
        slot_ref.slot_period <= gen_period;
      end else if (time_step) begin
        slot_ref.valid <= 1'b0;
      end
    end
  end

  assign restart = core_rst || !tx_active_at_core || !captured_valid || bundle_age[14] || rebase_error;

endmodule
