`timescale 1ns/1fs
module atoll_rewriter_tb;
  import atoll_pkg::*;

  // ideal grid: slot s starts at local time s x SLOT + SLOT_OFFSET, in units of 2^-32 ns
  localparam longint INCREMENT = 64'h0_E38E_38E4;
  localparam longint SLOT = 64'd5_497_558_139;
  localparam longint SLOT_OFFSET = 64'd1_234_567_890;

  logic clk;
  logic rst;
  logic close;
  logic port_enable;
  logic tx_reset;
  logic time_valid;
  longint cycle;

  initial begin
    clk = 1'b0;
    forever #(0.888889 / 2.0) clk = !clk;
  end

  function automatic longint local_at(longint at_cycle);
    return at_cycle * INCREMENT;
  endfunction

  function automatic longint current_slot(longint at_cycle);
    return (local_at(at_cycle) - SLOT_OFFSET) / SLOT;
  endfunction

  function automatic local_time_t as_local(longint value);
    local_time_t result;
    result.sec = '0;
    result.ns = 30'(value >>> 32);
    result.frac = value[31:0];
    return result;
  endfunction

  local_time_t time_now;
  slot_ref_t slot_ref;

  always @(posedge clk) begin
    if (rst) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  always_comb begin
    time_now = as_local(local_at(cycle));
    slot_ref.valid = !rst;
    slot_ref.slot = 32'(current_slot(cycle + 1));
    slot_ref.slot_time = as_local(longint'(slot_ref.slot) * SLOT + SLOT_OFFSET);
    slot_ref.slot_period = 36'(SLOT);
  end

  // device
  frame_word_t fab_word;
  logic [79:0] fab_ts;
  logic [31:0] fab_link_delay;
  logic fab_valid;
  logic fab_ready;
  engine_word_t engine_word;
  logic engine_ready;
  egress_report_t egress_report;
  logic wr_valid;
  logic [TX_ENTRY_WIDTH-1:0] wr_data;
  logic wr_ready;
  logic wr_open;
  port_events_t events;

  assign wr_ready = wr_open;

  atoll_rewriter #(.PORT(1)) u_rewriter (
    .clk(clk),
    .rst(rst),
    .close(close),
    .core_ready(!rst),
    .port_enable(port_enable),
    .tx_reset(tx_reset),
    .fab_word(fab_word),
    .fab_ts(fab_ts),
    .fab_link_delay(fab_link_delay),
    .fab_valid(fab_valid),
    .fab_ready(fab_ready),
    .engine_word(engine_word),
    .engine_ready(engine_ready),
    .egress_report(egress_report),
    .time_now(time_now),
    .time_valid(time_valid),
    .slot_ref(slot_ref),
    .egress_comp(32'hFFFF_8000),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .wr_ready(wr_ready),
    .wr_open(wr_open),
    .wr_free(4'd8),
    .events(events)
  );

  // frames: 0 layer 2 Sync, 1 Pdelay_Resp from the engine (no FCS), 2 plain frame
  function automatic logic [7:0] payload_byte(int kind, int n, int i);
    if (i < 6) return (kind == 1) ? ((i == 0) ? 8'h01 : (i == 1) ? 8'h80 : (i == 2) ? 8'hC2 : (i == 5) ? 8'h0E : 8'h00) : 8'h01;
    if (i < 12) return 8'(i * 5);
    if (kind == 2) return (i == 12) ? 8'h88 : (i == 13) ? 8'hB5 : 8'(n + i);
    if (i == 12) return 8'h88;
    if (i == 13) return 8'hF7;
    if (i == 14) return (kind == 1) ? 8'h03 : 8'h00;
    if (i == 15) return 8'h02;
    if (i >= 22 && i < 30) return (i == 28) ? 8'(n) : 8'h00;
    if (i == 44) return 8'(n >> 8);
    if (i == 45) return 8'(n);
    return 8'(n * 7 + i);
  endfunction

  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [7:0] value);
    logic [31:0] result;
    result = crc ^ {24'd0, value};
    for (int b = 0; b < 8; b++) begin
      result = (result >> 1) ^ (result[0] ? 32'hEDB8_8320 : 32'd0);
    end
    return result;
  endfunction

  // stimulus queues: one frame at a time per source
  logic [7:0] fab_bytes [$];
  logic [7:0] engine_bytes [$];
  int fab_offered;
  int engine_offered;

  task automatic queue_frame(bit engine, int kind, int n, int length);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length - (engine ? 0 : 4); i++) begin
      if (engine) begin
        engine_bytes.push_back(payload_byte(kind, n, i));
      end else begin
        fab_bytes.push_back(payload_byte(kind, n, i));
      end
      crc = crc_step(crc, payload_byte(kind, n, i));
    end
    if (!engine) begin
      crc = ~crc;
      for (int k = 0; k < 4; k++) begin
        fab_bytes.push_back(crc[8*k +: 8]);
      end
    end
  endtask

  int fab_length;
  int engine_length;

  always @(negedge clk) begin
    fab_valid <= 1'b0;
    engine_word.valid <= 1'b0;
    if (fab_length > 0) begin
      fab_valid <= 1'b1;
      for (int k = 0; k < 8; k++) begin
        fab_word.data[8*k +: 8] <= (k < fab_length) ? fab_bytes[k] : 8'h00;
        fab_word.keep[k] <= k < fab_length;
      end
      fab_word.last <= fab_length <= 8;
      fab_word.error <= 1'b0;
    end
    if (engine_length > 0) begin
      engine_word.valid <= 1'b1;
      for (int k = 0; k < 8; k++) begin
        engine_word.word.data[8*k +: 8] <= (k < engine_length) ? engine_bytes[k] : 8'h00;
        engine_word.word.keep[k] <= k < engine_length;
      end
      engine_word.word.last <= engine_length <= 8;
      engine_word.word.error <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (fab_valid && fab_ready) begin
      for (int k = 0; k < 8 && fab_bytes.size() > 0; k++) begin
        void'(fab_bytes.pop_front());
      end
      fab_length = fab_length > 8 ? fab_length - 8 : 0;
      if (fab_length == 0) fab_offered++;
    end
    if (engine_word.valid && engine_ready) begin
      for (int k = 0; k < 8 && engine_bytes.size() > 0; k++) begin
        void'(engine_bytes.pop_front());
      end
      engine_length = engine_length > 8 ? engine_length - 8 : 0;
      if (engine_length == 0) engine_offered++;
    end
  end

  task automatic offer(bit engine, int kind, int n, int length);
    queue_frame(engine, kind, n, length);
    if (engine) begin
      engine_length = length;
    end else begin
      fab_length = length;
    end
  endtask

  // entries written to the buffer, rebuilt into frames
  logic [7:0] out_bytes [$];
  int out_frames;
  int out_aborts;
  longint out_slot;
  longint start_slots [$];
  logic [63:0] last_cf;
  logic [31:0] last_fcs_check;
  int last_length;
  bit in_out_frame;

  always @(posedge clk) begin
    if (wr_valid && wr_ready) begin
      if (wr_data[69]) begin
        longint near;
        logic [7:0] offset;
        near = current_slot(cycle);
        offset = wr_data[77:70] - 8'(near);
        out_slot = near + longint'($signed(offset));
        start_slots.push_back(out_slot);
        out_bytes.delete();
        in_out_frame = 1'b1;
      end
      if (wr_data[68]) begin
        out_aborts++;
        in_out_frame = 1'b0;
      end else if (in_out_frame) begin
        for (int k = 0; k <= int'(wr_data[66:64]); k++) begin
          out_bytes.push_back(wr_data[8*k +: 8]);
        end
        if (wr_data[67]) begin
          logic [31:0] crc;
          crc = 32'hFFFF_FFFF;
          foreach (out_bytes[i]) crc = crc_step(crc, out_bytes[i]);
          last_fcs_check = crc;
          last_length = out_bytes.size();
          for (int i = 0; i < 8; i++) last_cf[63 - 8*i -: 8] = out_bytes[22 + i];
          out_frames++;
          in_out_frame = 1'b0;
        end
      end
    end
  end

  int reports;
  local_time_t reported;
  int count_frames;
  int count_aborts;
  int count_bad;

  always @(posedge clk) begin
    if (events.tx_bad_fcs) count_bad++;
    if (egress_report.valid) begin
      reports++;
      reported = egress_report.egress_time;
    end
    if (events.tx_frame) count_frames++;
    if (events.tx_abort) count_aborts++;
  end

  int errors;

  always @(posedge clk) begin
    if ($test$plusargs("trace") && u_rewriter.residence_stage[6]) begin
      $display("%0t residence value %h addend %h low %h ns_diff %h fix %h", $realtime, u_rewriter.residence_value,
               u_rewriter.addend, u_rewriter.residence_low, u_rewriter.ns_difference, u_rewriter.second_fix);
    end
  end

  task automatic expect_true(bit condition, string message);
    if (!condition) begin
      $display("ERROR %s", message);
      errors++;
    end
  endtask

  task automatic wait_idle();
    repeat (120) @(posedge clk);
  endtask

  initial begin
    longint residence;
    longint slot_time;
    int previous_count;
    errors = 0;
    reports = 0;
    count_frames = 0;
    count_aborts = 0;
    count_bad = 0;
    out_frames = 0;
    out_aborts = 0;
    fab_length = 0;
    engine_length = 0;
    fab_offered = 0;
    engine_offered = 0;
    in_out_frame = 1'b0;
    engine_word = '0;
    fab_word = '0;
    fab_ts = {48'd0, 32'd100};
    fab_link_delay = 32'h0002_0000;
    rst = 1'b1;
    close = 1'b1;
    port_enable = 1'b1;
    tx_reset = 1'b0;
    time_valid = 1'b1;
    wr_open = 1'b0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    close <= 1'b0;
    wr_open <= 1'b1;
    repeat (5) @(posedge clk);

    // engine Pdelay_Resp, 60 bytes: FCS fills the last word; residence added; egress reported
    engine_word.ts = '{sec: 48'd0, ns: 32'd5};
    engine_word.add_residence = 1'b1;
    offer(1'b1, 1, 1, 60);
    wait_idle();
    expect_true(out_frames == 1 && last_length == 64, "engine frame of 60 bytes leaves with 64");
    expect_true(last_fcs_check == 32'hDEBB_20E3, "engine frame FCS appended");
    expect_true(reports == 1, "egress report for the engine frame");
    slot_time = start_slots[0] * SLOT + SLOT_OFFSET;
    expect_true(reported == as_local(slot_time), "reported egress time is the slot time");
    residence = (slot_time >>> 16) - (longint'(5) <<< 16) - 64'sd32768 + (longint'(1) <<< 8);
    expect_true(last_cf == 64'(residence), $sformatf("engine correction %h expected %h", last_cf, residence));

    // engine frame of 62 bytes needs one more word for its FCS
    offer(1'b1, 1, 2, 62);
    wait_idle();
    expect_true(out_frames == 2 && last_length == 66 && last_fcs_check == 32'hDEBB_20E3, "engine frame of 62 bytes");

    // fabric Sync: residence plus link delay, FCS regenerated
    offer(1'b0, 0, 3, 64);
    wait_idle();
    slot_time = start_slots[2] * SLOT + SLOT_OFFSET;
    residence = (slot_time >>> 16) - (longint'(100) <<< 16) - 64'sd32768 + 64'sh2_0000 + (longint'(3) <<< 8);
    expect_true(out_frames == 3 && last_fcs_check == 32'hDEBB_20E3, "fabric Sync FCS regenerated");
    expect_true(last_cf == 64'(residence), $sformatf("fabric Sync correction %h expected %h", last_cf, residence));

    // engine frame first when both wait for the same acceptance
    previous_count = out_frames;
    offer(1'b0, 2, 4, 64);
    offer(1'b1, 1, 5, 60);
    wait_idle();
    expect_true(out_frames == previous_count + 2, "both frames leave");
    expect_true(reports == 3 && reported == as_local(start_slots[3] * SLOT + SLOT_OFFSET), "engine frame goes first");

    // port disabled: frames accepted and dropped, nothing counted
    previous_count = out_frames;
    port_enable <= 1'b0;
    count_frames = 0;
    offer(1'b0, 0, 6, 64);
    wait_idle();
    expect_true(fab_length == 0 && out_frames == previous_count && count_frames == 0, "disabled port drops the frame");
    port_enable <= 1'b1;

    // no valid time: an event frame is aborted and counted, a plain frame leaves
    time_valid <= 1'b0;
    previous_count = out_frames;
    count_aborts = 0;
    offer(1'b0, 0, 7, 64);
    wait_idle();
    offer(1'b0, 2, 8, 64);
    wait_idle();
    expect_true(out_aborts == 1 && count_aborts == 1, "event frame aborted without valid time");
    expect_true(last_length == 64 && last_cf[7:0] == 8'(8 + 29) && out_frames == previous_count + 1,
                "plain frame leaves without valid time");
    time_valid <= 1'b1;

    // transmit reset in the middle of a frame: dropped, counted, and the next frame leaves
    count_aborts = 0;
    previous_count = out_frames;
    offer(1'b0, 2, 9, 200);
    wait (fab_length > 0 && fab_length < 150);
    tx_reset <= 1'b1;
    wr_open <= 1'b0;
    repeat (4) @(posedge clk);
    tx_reset <= 1'b0;
    repeat (6) @(posedge clk);
    wr_open <= 1'b1;
    wait (fab_length == 0);
    offer(1'b0, 0, 10, 64);
    wait_idle();
    expect_true(count_aborts == 1, "transmit reset counts one abort");
    expect_true(out_frames == previous_count + 1 && last_length == 64 && last_fcs_check == 32'hDEBB_20E3,
                "first frame after the transmit reset");

    // close holds the ready low
    close <= 1'b1;
    offer(1'b0, 2, 11, 64);
    repeat (60) @(posedge clk);
    expect_true(fab_length == 64, "no word accepted while closed");
    close <= 1'b0;
    wait_idle();

    // every frame above carries a good FCS, and engine frames carry none to check
    expect_true(count_bad == 0, $sformatf("%0d frames counted with a bad FCS", count_bad));

    if (errors == 0) begin
      $display("PASS rewriter");
    end else begin
      $display("FAIL rewriter with %0d errors", errors);
    end
    $finish;
  end

  always @(posedge clk) begin
    if (close && fab_valid && fab_ready) begin
      $display("ERROR word accepted while closed");
      errors++;
    end
  end

  // a transmit reset or a closed buffer drops the ready at the next edge, so the rest of a cut frame waits
  logic shut;

  initial begin
    shut = 1'b0;
  end

  always @(posedge clk) begin
    if (shut && fab_valid && fab_ready) begin
      $display("ERROR word accepted during a transmit reset at %0t", $realtime);
      errors++;
    end
    shut <= !rst && (tx_reset || !wr_open);
  end

endmodule
