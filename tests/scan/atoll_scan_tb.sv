`timescale 1ns/1ps

module atoll_scan_tb;

  // CHAINS, CHAIN_LENGTH, CHAIN_INVERTED and CHAIN_CLOCK, traced from the netlist under test
  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD = 5.0;

  // the marker goes in first, bit 0 leading; its run of three ones never occurs in 0011, so a chain
  // that is shorter or longer than traced mismatches on the first compared bit
  localparam int MARKER_BITS = 8;
  localparam logic [MARKER_BITS-1:0] MARKER = 8'b0001_0111;
  localparam int CHECKED_BITS = 40;

  function automatic logic pattern_bit(int index);
    if (index < MARKER_BITS) begin
      return MARKER[index];
    end
    return (index % 4) >= 2;
  endfunction

  function automatic int longest_chain();
    int longest;
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  logic shift_clk;
  logic scan_en;
  logic scan_mode;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  initial begin
    shift_clk = 1'b0;
    forever #(SHIFT_PERIOD / 2) shift_clk = ~shift_clk;
  end

  // every clock port at the shift period, resets released; data inputs stay open because every flop takes SI
  atoll_tc dut (
    .core_clk(shift_clk),
    .cfg_clk(shift_clk),
    .tx_clk(shift_clk),
    .rx_clk_a(shift_clk),
    .rx_clk_b(shift_clk),
    .rx_clk_i(shift_clk),
    .core_rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .tx_rst_n(1'b1),
    .rx_rst_a_n(1'b1),
    .rx_rst_b_n(1'b1),
    .rx_rst_i_n(1'b1),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_bad_edge [CHAINS];
  logic first_bad_expected [CHAINS];
  logic first_bad_seen [CHAINS];
  int total_edges;
  int failed;
  int flops;
  logic expected;

  initial begin
    scan_mode = 1'b1;
    scan_en = 1'b1;
    total_edges = longest_chain() + CHECKED_BITS;
    foreach (compared[chain]) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // scan_in changes at falling edges; after rising edge n the last flop of a chain of length L holds bit n - L + 1
    scan_in = {CHAINS{pattern_bit(0)}};
    for (int edge_index = 0; edge_index < total_edges; edge_index++) begin
      @(posedge shift_clk);
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= CHAIN_LENGTH[chain] - 1) begin
          expected = pattern_bit(edge_index - CHAIN_LENGTH[chain] + 1) ^ CHAIN_INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_bad_edge[chain] = edge_index;
              first_bad_expected[chain] = expected;
              first_bad_seen[chain] = scan_out[chain];
            end
            mismatches[chain]++;
          end
        end
      end
      scan_in = {CHAINS{pattern_bit(edge_index + 1)}};
    end

    failed = 0;
    flops = 0;
    $display("chain  clock       length  inverted  compared  mismatches  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      string clock_name;
      clock_name = CHAIN_CLOCK[chain];
      while (clock_name.len() < 10) begin
        clock_name = {clock_name, " "};
      end
      flops += CHAIN_LENGTH[chain];
      if (mismatches[chain] != 0 || compared[chain] < CHECKED_BITS) begin
        failed++;
        $display("%5d  %s %7d  %8s  %8d  %10d  FAIL (edge %0d: expected %b, saw %b)", chain, clock_name,
                 CHAIN_LENGTH[chain], CHAIN_INVERTED[chain] ? "yes" : "no", compared[chain], mismatches[chain],
                 first_bad_edge[chain], first_bad_expected[chain], first_bad_seen[chain]);
      end else begin
        $display("%5d  %s %7d  %8s  %8d  %10d  PASS", chain, clock_name, CHAIN_LENGTH[chain],
                 CHAIN_INVERTED[chain] ? "yes" : "no", compared[chain], mismatches[chain]);
      end
    end
    if (failed == 0) begin
      $display("scan-shift: PASS, %0d chains, %0d flops, %0d shift edges", CHAINS, flops, total_edges);
      $finish;
    end
    $display("scan-shift: FAIL, %0d of %0d chains", failed, CHAINS);
    $fatal(1, "scan shift check failed");
  end

endmodule
