module atoll_elastic #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8,
  parameter int TAP_LSB = 0,
  parameter int TAP_WIDTH = 1
) (
  input  logic wr_clk,
  input  logic wr_rst,
  input  logic wr_peer_reset,
  input  logic wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic wr_ready,
  output logic wr_open,
  output logic [$clog2(DEPTH+1)-1:0] wr_free,

  input  logic rd_clk,
  input  logic rd_rst,
  input  logic rd_peer_reset,
  output logic rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic rd_ready,
  output logic rd_open,
  output logic rd_arrival,
  output logic [TAP_WIDTH-1:0] rd_arrival_data,

  input  logic scan_enable
);

  // pointers count over 2 x DEPTH states, coded as an offset Gray code
  localparam int STATES = 2 * DEPTH;
  localparam int PW = $clog2(STATES);
  localparam int OFFSET = ((1 << PW) - STATES) / 2;
  localparam int IW = $clog2(DEPTH);

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] count);
    logic [PW-1:0] code;
    code = count + PW'(OFFSET);
    return code ^ (code >> 1);
  endfunction

  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] gray);
    logic [PW-1:0] code;
    code[PW-1] = gray[PW-1];
    for (int i = PW - 2; i >= 0; i--) begin
      code[i] = code[i+1] ^ gray[i];
    end
    return code - PW'(OFFSET);
  endfunction

  function automatic logic [PW-1:0] advance(input logic [PW-1:0] count);
    return (count == PW'(STATES - 1)) ? '0 : count + 1'b1;
  endfunction

  function automatic logic [PW-1:0] distance(input logic [PW-1:0] ahead, input logic [PW-1:0] behind);
    return (ahead >= behind) ? ahead - behind : ahead + PW'(STATES) - behind;
  endfunction

  function automatic logic [IW-1:0] slot(input logic [PW-1:0] count);
    return (count >= PW'(DEPTH)) ? IW'(count - PW'(DEPTH)) : IW'(count);
  endfunction

  // storage, one clock gate per entry
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0] entry_clk;
  logic write_fire;
  logic [PW-1:0] wr_count;
  logic [IW-1:0] write_slot;

  assign write_slot = (wr_count >= PW'(DEPTH)) ? IW'(wr_count - PW'(DEPTH)) : IW'(wr_count);

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    atoll_clock_gate u_gate (
      .clk(wr_clk),
      .enable(write_fire && write_slot == IW'(e)),
      .test_enable(scan_enable),
      .gated_clk(entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry[e] <= wr_data;
    end
  end

  // clearing handshake flags
  logic wr_clear;
  logic wr_ack;
  logic rd_clear;
  logic rd_ack;
  logic rd_clear_at_wr;
  logic rd_ack_at_wr;
  logic wr_clear_at_rd;
  logic wr_ack_at_rd;

  atoll_sync #(.WIDTH(2)) u_flags_to_wr (
    .clk(wr_clk),
    .d({rd_clear, rd_ack}),
    .q({rd_clear_at_wr, rd_ack_at_wr})
  );

  atoll_sync #(.WIDTH(2)) u_flags_to_rd (
    .clk(rd_clk),
    .d({wr_clear, wr_ack}),
    .q({wr_clear_at_rd, wr_ack_at_rd})
  );

  // write side
  logic [PW-1:0] wr_gray;
  logic [PW-1:0] rd_gray_at_wr;
  logic [PW-1:0] rd_count_at_wr;
  logic [PW-1:0] used_at_wr;

  atoll_sync #(.WIDTH(PW)) u_rd_pointer (
    .clk(wr_clk),
    .d(rd_gray),
    .q(rd_gray_at_wr)
  );

  assign rd_count_at_wr = from_gray(rd_gray_at_wr);
  assign used_at_wr = distance(wr_count, rd_count_at_wr);
  assign wr_free = ($clog2(DEPTH+1))'(PW'(DEPTH) - used_at_wr);
  assign wr_ready = wr_open && used_at_wr != PW'(DEPTH);
  assign write_fire = wr_valid && wr_ready;

  always_ff @(posedge wr_clk) begin
    wr_ack <= rd_clear_at_wr;

    if (wr_rst) begin
      wr_clear <= 1'b1;
    end else if (rd_ack_at_wr) begin
      wr_clear <= 1'b0;
    end

    wr_open <= !wr_rst && !wr_clear && !rd_ack_at_wr && !rd_clear_at_wr && !wr_peer_reset;

    // a pointer returns to zero only once the other side has closed
    if (!wr_open && (rd_ack_at_wr || rd_clear_at_wr)) begin
      wr_count <= '0;
    end else if (write_fire) begin
      wr_count <= advance(wr_count);
    end

    wr_gray <= to_gray((!wr_open && (rd_ack_at_wr || rd_clear_at_wr)) ? '0 :
                       write_fire ? advance(wr_count) : wr_count);
  end

  // read side
  logic [PW-1:0] rd_count;
  logic [PW-1:0] rd_gray;
  logic [PW-1:0] wr_gray_at_rd;
  logic [PW-1:0] wr_count_at_rd;
  logic read_fire;
  logic [IW-1:0] read_slot;

  atoll_sync #(.WIDTH(PW)) u_wr_pointer (
    .clk(rd_clk),
    .d(wr_gray),
    .q(wr_gray_at_rd)
  );

  assign wr_count_at_rd = from_gray(wr_gray_at_rd);
  assign rd_valid = rd_open && wr_count_at_rd != rd_count;
  // the read index avoids a function call, after which a coverage build of the simulator left the read data stale
  assign read_slot = (rd_count >= PW'(DEPTH)) ? IW'(rd_count - PW'(DEPTH)) : IW'(rd_count);
  assign rd_data = entry[read_slot];
  assign read_fire = rd_valid && rd_ready;

  // arrival tap: each entry once, at most one a cycle, soon after its write becomes visible here
  logic [PW-1:0] seen_count;

  always_ff @(posedge rd_clk) begin
    if (!rd_open) begin
      seen_count <= wr_count_at_rd;
    end else if (seen_count != wr_count_at_rd) begin
      seen_count <= advance(seen_count);
    end
    rd_arrival <= rd_open && seen_count != wr_count_at_rd;
    rd_arrival_data <= entry[slot(seen_count)][TAP_LSB +: TAP_WIDTH];
  end

  always_ff @(posedge rd_clk) begin
    rd_ack <= wr_clear_at_rd;

    if (rd_rst) begin
      rd_clear <= 1'b1;
    end else if (wr_ack_at_rd) begin
      rd_clear <= 1'b0;
    end

    rd_open <= !rd_rst && !rd_clear && !wr_ack_at_rd && !wr_clear_at_rd && !rd_peer_reset;

    if (!rd_open && (wr_ack_at_rd || wr_clear_at_rd)) begin
      rd_count <= '0;
    end else if (read_fire) begin
      rd_count <= advance(rd_count);
    end

    rd_gray <= to_gray((!rd_open && (wr_ack_at_rd || wr_clear_at_rd)) ? '0 :
                       read_fire ? advance(rd_count) : rd_count);
  end

endmodule
