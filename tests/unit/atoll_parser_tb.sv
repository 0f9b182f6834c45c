`timescale 1ns/1ps

module atoll_parser_tb;
  import atoll_pkg::*;

  parameter int LAG = 2;

  localparam int RANDOM_FRAMES = 3000;
  localparam int TAG_VLAN = 0;
  localparam int TAG_SERVICE_VLAN = 1;
  localparam int TAG_HSR = 2;
  localparam int KIND_PTP = 0;
  localparam int KIND_IPV4 = 1;
  localparam int KIND_OTHER = 2;

  logic clk = 1'b0;
  logic rst;
  logic word_valid;
  frame_word_t word;
  ptp_info_t info;

  always #0.5 clk = ~clk;

  atoll_parser #(
    .LAG(LAG)
  ) dut (
    .clk(clk),
    .rst(rst),
    .word_valid(word_valid),
    .word(word),
    .info(info)
  );

  // frame description and its expected decisions
  typedef struct {
    int tags[$];
    int kind;
    int version;
    int ihl;
    int flags;
    int fragment;
    int protocol;
    int port;
    int trailer;
    int length;
  } frame_plan_t;

  typedef struct {
    bit ptp;
    bit udp;
    bit not_ptp;
    int decide_at;
    int ptp_start;
    int ip_start;
    int udp_start;
  } analysis_t;

  byte unsigned frame[$];
  analysis_t result;
  int frame_length;

  // per cycle expectation, compared LAG cycles later
  ptp_info_t expect_info [int];
  ptp_info_t expect_mask [int];
  int cycle = 0;
  int skip_until = -1;
  int errors = 0;
  int checks = 0;
  int frames = 0;

  // coverage of encapsulations
  int seen_layer2 = 0;
  int seen_vlan = 0;
  int seen_two_vlans = 0;
  int seen_hsr = 0;
  int seen_udp = 0;
  int seen_udp_options = 0;
  int seen_truncated = 0;
  int seen_not_ptp = 0;
  int seen_body = 0;

  function automatic void build(frame_plan_t plan);
    int udp_at;
    frame.delete();
    for (int i = 0; i < 12; i++) begin
      frame.push_back(8'($urandom));
    end
    foreach (plan.tags[t]) begin
      if (plan.tags[t] == TAG_HSR) begin
        frame.push_back(8'h89);
        frame.push_back(8'h2F);
        for (int i = 0; i < 4; i++) begin
          frame.push_back(8'($urandom));
        end
      end else begin
        frame.push_back(plan.tags[t] == TAG_VLAN ? 8'h81 : 8'h88);
        frame.push_back(plan.tags[t] == TAG_VLAN ? 8'h00 : 8'hA8);
        frame.push_back(8'($urandom));
        frame.push_back(8'($urandom));
      end
    end
    if (plan.kind == KIND_PTP) begin
      frame.push_back(8'h88);
      frame.push_back(8'hF7);
    end else if (plan.kind == KIND_IPV4) begin
      frame.push_back(8'h08);
      frame.push_back(8'h00);
      frame.push_back(8'((plan.version << 4) | plan.ihl));
      for (int i = 1; i < 6; i++) begin
        frame.push_back(8'($urandom));
      end
      frame.push_back(8'(plan.flags));
      frame.push_back(8'(plan.fragment));
      frame.push_back(8'($urandom));
      frame.push_back(8'(plan.protocol));
      // a bad header length still gets a UDP header where that length points
      udp_at = (plan.ihl < 3) ? 12 : 4 * plan.ihl;
      for (int i = 10; i < udp_at; i++) begin
        frame.push_back(8'($urandom));
      end
      frame.push_back(8'($urandom));
      frame.push_back(8'($urandom));
      frame.push_back(8'(plan.port >> 8));
      frame.push_back(8'(plan.port));
      for (int i = 0; i < 4; i++) begin
        frame.push_back(8'($urandom));
      end
    end else begin
      frame.push_back(8'h08);
      frame.push_back(8'h06);
    end
    for (int i = 0; i < 54 + plan.trailer; i++) begin
      frame.push_back(8'($urandom));
    end
    frame_length = (plan.length > 0 && plan.length < frame.size()) ? plan.length : frame.size();
  endfunction

  // byte walk of the frame, written independently of the design
  function automatic analysis_t analyze();
    analysis_t a;
    int offset;
    int vlans;
    bit hsr;
    int ether_type;
    int bad_at;
    int port;
    a = '{default: 0};
    offset = 12;
    vlans = 0;
    hsr = 0;
    forever begin
      ether_type = {frame[offset], frame[offset+1]};
      if ((ether_type == 'h8100 || ether_type == 'h88A8) && vlans < 2) begin
        vlans++;
        offset += 4;
      end else if (ether_type == 'h892F && !hsr) begin
        hsr = 1;
        offset += 6;
      end else begin
        break;
      end
    end
    a.decide_at = offset + 1;
    if (ether_type == 'h88F7) begin
      a.ptp = 1;
      a.ptp_start = offset + 2;
    end else if (ether_type == 'h0800) begin
      a.ip_start = offset + 2;
      bad_at = 1 << 20;
      if (frame[a.ip_start][7:4] != 4 || frame[a.ip_start][3:0] < 5) begin
        bad_at = a.ip_start;
      end else if (frame[a.ip_start+6][5:0] != 0 || frame[a.ip_start+7] != 0) begin
        bad_at = a.ip_start + 7;
      end else if (frame[a.ip_start+9] != 17) begin
        bad_at = a.ip_start + 9;
      end
      if (bad_at < (1 << 20)) begin
        a.not_ptp = 1;
        a.decide_at = bad_at;
      end else begin
        a.udp_start = a.ip_start + 4 * frame[a.ip_start][3:0];
        port = {frame[a.udp_start+2], frame[a.udp_start+3]};
        a.decide_at = a.udp_start + 3;
        if (port == 319 || port == 320) begin
          a.ptp = 1;
          a.udp = 1;
          a.ptp_start = a.udp_start + 8;
        end else begin
          a.not_ptp = 1;
        end
      end
    end else begin
      a.not_ptp = 1;
    end
    return a;
  endfunction

  function automatic logic [79:0] field(int start, int pairs, int seen);
    logic [79:0] value;
    value = '0;
    for (int q = 0; q < pairs; q++) begin
      if (seen >= start + 2 * q + 2) begin
        value[79 - 16 * q -: 16] = {frame[start + 2 * q], frame[start + 2 * q + 1]};
      end
    end
    return value;
  endfunction

  // state of info once the first seen bytes have passed
  task automatic expect_state(int seen, bit last, output ptp_info_t e, output ptp_info_t m);
    bit decided;
    int ps;
    logic [79:0] value;
    e = '0;
    m = '0;
    decided = seen > result.decide_at;
    ps = result.ptp_start;
    m.header_done = 1'b1;
    m.is_ptp = 1'b1;
    m.is_udp = 1'b1;
    m.body_done = 1'b1;
    m.truncated = 1'b1;
    e.is_ptp = result.ptp && decided;
    e.is_udp = result.udp && decided;
    e.header_done = result.ptp && decided && seen >= ps + 32;
    e.body_done = last || (result.ptp && seen >= ps + 54);
    e.truncated = last && !e.header_done && !(result.not_ptp && decided);
    if (result.ptp) begin
      m.is_event = 1'b1;
      m.msg_type = '1;
      m.domain = '1;
      m.two_step = 1'b1;
      m.cf_offset = '1;
      m.udp_checksum_offset = '1;
      m.correction = '1;
      m.source_port = '1;
      m.sequence_id = '1;
      m.body_timestamp = '1;
      m.requesting_port = '1;
      if (seen > ps) begin
        e.msg_type = frame[ps][3:0];
        e.is_event = frame[ps][3:2] == 0;
      end
      if (seen > ps + 4) begin
        e.domain = frame[ps + 4];
      end
      if (seen > ps + 6) begin
        e.two_step = frame[ps + 6][1];
      end
      if (result.udp ? seen > result.ip_start : decided) begin
        e.cf_offset = 7'(ps + 8);
        e.udp_checksum_offset = result.udp ? 7'(result.udp_start + 6) : 7'd0;
      end
      value = field(ps + 8, 4, seen);
      e.correction = value[79:16];
      e.source_port = field(ps + 20, 5, seen);
      value = field(ps + 30, 1, seen);
      e.sequence_id = value[79:64];
      e.body_timestamp = field(ps + 34, 5, seen);
      e.requesting_port = field(ps + 44, 5, seen);
    end
  endtask

  // inputs change shortly after the edge, to stay clear of its sampling
  task automatic next_cycle();
    @(posedge clk);
    #0.1;
    cycle++;
  endtask

  // drive one frame with random gaps, recording the expectation of every cycle
  task automatic send(int gap_percent, bit open_end = 0);
    int words;
    ptp_info_t e;
    ptp_info_t m;
    result = analyze();
    words = (frame_length + 7) / 8;
    for (int w = 0; w < words; w++) begin
      while (($urandom_range(99, 0)) < gap_percent) begin
        next_cycle();
        word_valid = 1'b0;
        word.data = {$urandom, $urandom};
        word.keep = 8'($urandom);
        expect_info[cycle] = expect_info[cycle - 1];
        expect_mask[cycle] = expect_mask[cycle - 1];
      end
      next_cycle();
      word_valid = 1'b1;
      for (int k = 0; k < 8; k++) begin
        if (8 * w + k < frame_length) begin
          word.data[8*k +: 8] = frame[8 * w + k];
          word.keep[k] = 1'b1;
        end else begin
          word.data[8*k +: 8] = 8'($urandom);
          word.keep[k] = 1'b0;
        end
      end
      word.last = w == words - 1 && !open_end;
      word.error = 1'($urandom);
      expect_state((8 * w + 8 < frame_length) ? 8 * w + 8 : frame_length, w == words - 1 && !open_end, e, m);
      expect_info[cycle] = e;
      expect_mask[cycle] = m;
    end
    frames++;
    if (frame_length < frame.size() && !(result.not_ptp && frame_length > result.decide_at) && !(result.ptp && frame_length >= result.ptp_start + 32)) begin
      seen_truncated++;
    end
    if (result.not_ptp && frame_length > result.decide_at) begin
      seen_not_ptp++;
    end
    if (result.ptp && frame_length >= result.ptp_start + 54) begin
      seen_body++;
    end
  endtask

  always @(negedge clk) begin
    if (!rst && cycle > skip_until && expect_info.exists(cycle - LAG)) begin
      checks++;
      if ($isunknown(info) || ((info ^ expect_info[cycle - LAG]) & expect_mask[cycle - LAG]) != '0) begin
        errors++;
        if (errors <= 10) begin
          $display("mismatch in cycle %0d (frame %0d)", cycle, frames);
          $display("  info     %h", info);
          $display("  expected %h", expect_info[cycle - LAG]);
          $display("  mask     %h", expect_mask[cycle - LAG]);
        end
      end
    end
  end

  function automatic frame_plan_t plan_of(int kind, int ihl = 5);
    frame_plan_t plan;
    plan.tags = {};
    plan.kind = kind;
    plan.version = 4;
    plan.ihl = ihl;
    plan.flags = 8'h40;
    plan.fragment = 0;
    plan.protocol = 17;
    plan.port = 319;
    plan.trailer = 8;
    plan.length = 0;
    return plan;
  endfunction

  task automatic directed(frame_plan_t plan, bit expect_ptp);
    build(plan);
    if (analyze().ptp != expect_ptp) begin
      errors++;
      $display("directed frame %0d: bench model disagrees with its plan", frames);
    end
    send(20);
  endtask

  frame_plan_t plan;
  int tag_count;

  initial begin
    rst = 1'b1;
    word_valid = 1'b0;
    word = '0;
    repeat (3) @(posedge clk);
    #0.1;
    rst = 1'b0;
    expect_info[0] = '0;
    expect_mask[0] = '0;

    // each encapsulation
    plan = plan_of(KIND_PTP);
    directed(plan, 1);
    seen_layer2++;
    plan.tags = {TAG_VLAN};
    directed(plan, 1);
    seen_vlan++;
    plan.tags = {TAG_SERVICE_VLAN, TAG_VLAN};
    directed(plan, 1);
    seen_two_vlans++;
    plan.tags = {TAG_HSR};
    directed(plan, 1);
    seen_hsr++;
    plan.tags = {TAG_VLAN, TAG_VLAN, TAG_HSR};
    directed(plan, 1);
    plan.tags = {TAG_HSR, TAG_VLAN};
    directed(plan, 1);
    plan = plan_of(KIND_IPV4, 5);
    directed(plan, 1);
    seen_udp++;
    plan = plan_of(KIND_IPV4, 15);
    plan.port = 320;
    directed(plan, 1);
    seen_udp_options++;
    plan.tags = {TAG_SERVICE_VLAN, TAG_VLAN, TAG_HSR};
    directed(plan, 1);

    // not PTP
    directed(plan_of(KIND_OTHER), 0);
    plan = plan_of(KIND_PTP);
    plan.tags = {TAG_VLAN, TAG_VLAN, TAG_VLAN};
    directed(plan, 0);
    plan.tags = {TAG_HSR, TAG_HSR};
    directed(plan, 0);
    plan = plan_of(KIND_IPV4);
    plan.protocol = 6;
    directed(plan, 0);
    plan = plan_of(KIND_IPV4);
    plan.flags = 8'h20;
    directed(plan, 0);
    plan = plan_of(KIND_IPV4);
    plan.fragment = 1;
    directed(plan, 0);
    plan = plan_of(KIND_IPV4);
    plan.port = 53;
    directed(plan, 0);
    plan = plan_of(KIND_IPV4);
    plan.version = 6;
    directed(plan, 0);
    plan = plan_of(KIND_IPV4, 4);
    directed(plan, 0);

    // truncated at the edges of the decisions and the header
    for (int length = 1; length <= 50; length++) begin
      plan = plan_of(KIND_PTP);
      plan.length = length;
      directed(plan, 1);
    end
    for (int length = 30; length <= 90; length++) begin
      plan = plan_of(KIND_IPV4, 7);
      plan.tags = {TAG_HSR};
      plan.length = length;
      directed(plan, 1);
    end

    // a long frame must not capture again once its counters stop
    plan = plan_of(KIND_PTP);
    plan.trailer = 1500;
    directed(plan, 1);

    // back to back frames, no gaps
    for (int i = 0; i < 20; i++) begin
      plan = plan_of(i % 2 ? KIND_IPV4 : KIND_PTP, 5 + i % 11);
      plan.length = 60 + i;
      build(plan);
      send(0);
    end

    // random frames
    for (int i = 0; i < RANDOM_FRAMES; i++) begin
      plan = plan_of(KIND_PTP);
      tag_count = $urandom_range(4, 0);
      if (tag_count > 2 && ($urandom_range(3, 0)) != 0) begin
        tag_count = 2;
      end
      for (int t = 0; t < tag_count; t++) begin
        plan.tags.push_back($urandom_range(2, 0));
      end
      plan.kind = ($urandom_range(9, 0) < 5) ? KIND_PTP : (($urandom_range(9, 0) < 8) ? KIND_IPV4 : KIND_OTHER);
      plan.version = ($urandom_range(19, 0) == 0) ? $urandom_range(15, 0) : 4;
      plan.ihl = ($urandom_range(19, 0) == 0) ? $urandom_range(4, 0) : 5 + $urandom_range(10, 0);
      plan.flags = ($urandom_range(9, 0) == 0) ? $urandom_range(255, 0) : (($urandom_range(1, 0)) ? 8'h40 : 8'h00);
      plan.fragment = ($urandom_range(9, 0) == 0) ? $urandom_range(255, 0) : 0;
      plan.protocol = ($urandom_range(9, 0) == 0) ? $urandom_range(255, 0) : 17;
      plan.port = ($urandom_range(9, 0) == 0) ? $urandom_range(65535, 0) : 319 + $urandom_range(1, 0);
      plan.trailer = $urandom_range(39, 0);
      plan.length = ($urandom_range(2, 0) == 0) ? 1 + $urandom_range(159, 0) : 0;
      build(plan);
      send($urandom_range(2, 0) == 0 ? 0 : 30);
    end

    // reset in the middle of a frame, then a clean frame
    plan = plan_of(KIND_PTP);
    build(plan);
    frame_length = 40;
    send(0, 1);
    next_cycle();
    rst = 1'b1;
    word_valid = 1'b0;
    skip_until = cycle + 2;
    next_cycle();
    rst = 1'b0;
    expect_info[cycle] = '0;
    expect_mask[cycle] = '1;
    plan = plan_of(KIND_IPV4, 6);
    build(plan);
    send(10);

    repeat (4) begin
      next_cycle();
      word_valid = 1'b0;
      expect_info[cycle] = expect_info[cycle - 1];
      expect_mask[cycle] = expect_mask[cycle - 1];
    end
    @(negedge clk);

    $display("frames %0d, cycle checks %0d, truncated %0d, not PTP %0d, with body %0d", frames, checks, seen_truncated, seen_not_ptp, seen_body);
    if (errors == 0 && seen_truncated > 0 && seen_not_ptp > 0 && seen_body > 0) begin
      $display("PASS atoll_parser_tb (lag %0d)", LAG);
    end else begin
      $display("FAIL atoll_parser_tb (lag %0d): %0d mismatches", LAG, errors);
    end
    $finish;
  end

endmodule
