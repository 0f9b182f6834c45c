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
  output slot_ref_t slot_ref
);

  localparam logic [30:0] NS_PER_SECOND = 31'd1_000_000_000;

  // a sample taken at tx edge e holds the count of the core edge before the last one, so
  // the core position of edge e is the sample plus 1.5 cycles on average (0.5 for the
  // sampling phase, 1 for the re-register in the time copy). the two synchronizer stages
  // and the two stages below are taken out by tagging each sample with the slot of edge e.
  localparam logic [41:0] SAMPLE_CENTRE = 42'd1536;
  localparam logic [31:0] SAMPLE_SLOT_DELAY = 32'd6;

  // rebase targets: a new anchor is placed this many slots ahead of the generator, or
  // ahead of the measured reference when the generator is not running yet
  localparam logic [31:0] REBASE_LEAD = 32'd192;
  localparam logic [31:0] FIRST_ANCHOR_LEAD = 32'd3072;
  localparam int FIFO_DEPTH = 8;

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
  logic [31:0] window_base_slot;
  logic [22:0] window_sum;
  logic [22:0] window_total;
  logic window_done;
  logic [11:0] sample_offset;

  assign sample_offset = 12'(unwrapped - window_base);

  always_ff @(posedge tx_clk) begin
    if (tx_rst || !unwrapped_valid) begin
      window_index <= '0;
      window_base <= '0;
      window_base_slot <= '0;
      window_sum <= '0;
      window_total <= '0;
      window_done <= 1'b0;
    end else begin
      window_index <= window_index + 10'd1;
      window_done <= window_index == 10'd1023;

      if (window_index == 10'd0) begin
        window_base <= unwrapped;
        window_base_slot <= slot_count - SAMPLE_SLOT_DELAY;
        window_sum <= '0;
      end else begin
        window_sum <= window_sum + 23'(sample_offset);
      end

      if (window_index == 10'd1023) begin
        window_total <= window_sum + 23'(sample_offset);
      end
    end
  end

  // transmit side: reference count at the window centre, period, and the bundle
  logic [41:0] reference_count;
  logic [31:0] reference_slot;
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
      reference_slot <= '0;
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
        reference_count <= {window_base, 10'd0} + 42'(window_total) + SAMPLE_CENTRE;
        reference_slot <= window_base_slot + 32'd1023;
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
        bundle_slot <= reference_slot;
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
  logic [39:0] captured_count;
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
      captured_count <= {bundle_count, 14'd0};
      captured_slot <= bundle_slot;
      captured_step <= bundle_step;
      bundle_age <= '0;
    end else if (!bundle_age[15]) begin
      bundle_age <= bundle_age + 16'd1;
    end
  end

  assign have_bundle = captured_valid && !bundle_age[14];

  // core side: shared serial multiplier, product = a x b after 36 steps
  logic [31:0] multiplier_a;
  logic [35:0] multiplier_b;
  logic [31:0] product_high;
  logic [35:0] product_low;
  logic [5:0] multiplier_steps;
  logic multiplier_start;
  logic [31:0] start_a;
  logic [35:0] start_b;
  logic [32:0] partial_sum;
  logic multiplier_done;
  logic [67:0] product;

  assign partial_sum = {1'b0, product_high} + (multiplier_b[0] ? {1'b0, multiplier_a} : 33'd0);
  assign multiplier_done = multiplier_steps == 6'd0;
  assign product = {product_high, product_low};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      multiplier_steps <= '0;
      multiplier_a <= '0;
      multiplier_b <= '0;
      product_high <= '0;
      product_low <= '0;
    end else if (multiplier_start) begin
      multiplier_a <= start_a;
      multiplier_b <= start_b;
      product_high <= '0;
      product_low <= '0;
      multiplier_steps <= 6'd36;
    end else if (!multiplier_done) begin
      product_high <= partial_sum[32:1];
      product_low <= {partial_sum[0], product_low[35:1]};
      multiplier_b <= {1'b0, multiplier_b[35:1]};
      multiplier_steps <= multiplier_steps - 6'd1;
    end
  end

  // core side: anchor computation, in the registers that hold the anchor until it is taken
  typedef enum logic [3:0] {
    REBASE_IDLE,
    REBASE_POSITION,
    REBASE_SNAPSHOT,
    REBASE_OFFSET,
    REBASE_PERIOD,
    REBASE_FRACTION,
    REBASE_NANOSECOND,
    REBASE_WRAP
  } rebase_state_t;

  rebase_state_t rebase_state;
  logic restart;
  logic rebase_error;
  logic gen_active;
  logic [31:0] gen_slot;
  logic [31:0] target_choice;
  logic [31:0] target_span;
  logic [39:0] rebase_count;
  logic [39:0] target_distance;
  increment_t snapshot_increment;
  logic [47:0] time_offset;
  logic [7:0] lead_left;
  logic frac_carry;
  logic [30:0] ns_sum;
  logic [30:0] ns_wrapped;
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
  assign ns_wrapped = ns_sum - NS_PER_SECOND;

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

      REBASE_SNAPSHOT: begin
        if (target_distance[39:36] != 4'd0) begin
          rebase_error = 1'b1;
        end else begin
          multiplier_start = 1'b1;
          start_a = target_distance[35:4];
          start_b = increment;
        end
      end

      REBASE_OFFSET: begin
        if (multiplier_done) begin
          multiplier_start = 1'b1;
          start_a = {7'd0, anchor_step};
          start_b = snapshot_increment;
        end
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (restart || rebase_error) begin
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
            anchor_position <= rebase_count + product[39:0];
            rebase_state <= REBASE_SNAPSHOT;
          end
        end

        REBASE_SNAPSHOT: begin
          anchor_time <= time_now;
          snapshot_increment <= increment;
          rebase_state <= REBASE_OFFSET;
        end

        REBASE_OFFSET: begin
          if (multiplier_done) begin
            time_offset <= product[67:20];
            rebase_state <= REBASE_PERIOD;
          end
        end

        REBASE_PERIOD: begin
          if (multiplier_done) begin
            anchor_period <= product[59:24];
            rebase_state <= REBASE_FRACTION;
          end
        end

        REBASE_FRACTION: begin
          {frac_carry, anchor_time.frac} <= {1'b0, anchor_time.frac} + {1'b0, time_offset[31:0]};
          rebase_state <= REBASE_NANOSECOND;
        end

        REBASE_NANOSECOND: begin
          ns_sum <= {1'b0, anchor_time.ns} + {15'd0, time_offset[47:32]} + {30'd0, frac_carry};
          rebase_state <= REBASE_WRAP;
        end

        REBASE_WRAP: begin
          if (!ns_wrapped[30]) begin
            anchor_time.ns <= ns_wrapped[29:0];
            anchor_time.sec <= anchor_time.sec + 48'd1;
          end else begin
            anchor_time.ns <= ns_sum[29:0];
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
  logic gen_drained;
  logic [20:0] position_low_sum;
  logic [32:0] offset_frac_sum;
  logic [3:0] fifo_count;
  logic [1:0] pipeline_count;
  logic [39:0] position_now;

  // the base changes only with no slot in flight, so the stages below need no copy of it
  assign gen_drained = pipeline_count == 2'd0;
  assign anchor_take = anchor_ready && (!gen_active || (lead_left == 8'd0 && gen_drained));
  assign gen_hold = gen_active && (rebase_state != REBASE_IDLE || anchor_ready) && lead_left == 8'd0;
  assign gen_room = fifo_count + 4'(pipeline_count) < 4'(FIFO_DEPTH);
  assign gen_emit = gen_active && !gen_hold && gen_room;
  assign position_low_sum = {1'b0, position_low} + {1'b0, gen_step[19:0]};
  assign offset_frac_sum = {1'b0, offset_frac} + {1'b0, gen_period[31:0]};
  assign position_now = {position_high + {19'd0, position_carry}, position_low};

  // slots the generator may still emit before it reaches the anchor being computed
  always_ff @(posedge core_clk) begin
    if (restart) begin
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

  // core side: slot time, two stages
  logic first_valid;
  logic [15:0] first_start_cycle;
  logic [31:0] first_frac;
  logic first_carry;
  logic [15:0] first_ns_add;
  logic first_pending;
  logic second_valid;
  logic [15:0] second_start_cycle;
  logic [31:0] second_frac;
  logic [30:0] second_ns_sum;
  logic [30:0] second_ns_wrapped;

  assign second_ns_wrapped = second_ns_sum - NS_PER_SECOND;

  always_ff @(posedge core_clk) begin
    if (restart) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= gen_emit;
      first_start_cycle <= position_now[39:24] + {15'd0, |position_now[23:0]};
      {first_carry, first_frac} <= {1'b0, gen_base_frac} + {1'b0, offset_frac};
      first_ns_add <= offset_ns;
      first_pending <= offset_carry;

      second_valid <= first_valid;
      second_start_cycle <= first_start_cycle;
      second_frac <= first_frac;
      second_ns_sum <= {1'b0, gen_base_ns} + {15'd0, first_ns_add} +
                       {29'd0, first_carry && first_pending, first_carry ^ first_pending};
    end
  end

  assign pipeline_count = 2'(first_valid) + 2'(second_valid);

  // core side: slots waiting for their start cycle
  logic [FIFO_DEPTH-1:0][15:0] fifo_start_cycle;
  logic [FIFO_DEPTH-1:0][29:0] fifo_ns;
  logic [FIFO_DEPTH-1:0][31:0] fifo_frac;
  logic [FIFO_DEPTH-1:0] fifo_next_second;
  logic [FIFO_DEPTH-1:0] fifo_tag;
  logic [2:0] fifo_write;
  logic [2:0] fifo_read;
  logic [31:0] head_slot;
  logic pop;

  assign pop = fifo_count != 4'd0 && $signed(cycle_count + 16'd2 - fifo_start_cycle[fifo_read]) >= 0;
  // an entry keeps only whether it lies in the second after its base
  always_ff @(posedge core_clk) begin
    if (second_valid) begin
      fifo_start_cycle[fifo_write] <= second_start_cycle;
      fifo_ns[fifo_write] <= second_ns_wrapped[30] ? second_ns_sum[29:0] : second_ns_wrapped[29:0];
      fifo_frac[fifo_write] <= second_frac;
      fifo_next_second[fifo_write] <= !second_ns_wrapped[30];
      fifo_tag[fifo_write] <= gen_tag;
    end
  end

  always_ff @(posedge core_clk) begin
    if (restart) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      slot_ref <= '0;
    end else begin
      if (second_valid) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      fifo_count <= fifo_count + 4'(second_valid) - 4'(pop);

      if (anchor_ready && !gen_active) begin
        head_slot <= anchor_slot;
      end else if (pop) begin
        head_slot <= head_slot + 32'd1;
      end

      if (pop) begin
        slot_ref.valid <= 1'b1;
        slot_ref.slot <= head_slot;
        slot_ref.slot_time.sec <= base_second[fifo_tag[fifo_read]] + {47'd0, fifo_next_second[fifo_read]};
        slot_ref.slot_time.ns <= fifo_ns[fifo_read];
        slot_ref.slot_time.frac <= fifo_frac[fifo_read];
        slot_ref.slot_period <= gen_period;
      end
    end
  end

  assign restart = core_rst || !tx_active_at_core || !captured_valid || bundle_age[14] || rebase_error;

endmodule
