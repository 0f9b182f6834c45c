`timescale 1ns/1fs

module atoll_elastic_check #(
  parameter int DEPTH = 8,
  parameter real WRITE_HALF = 1.28,
  parameter real READ_HALF = 0.4444445,
  parameter int SEED = 1
) (
  output logic done,
  output int errors
);

  localparam int WIDTH = 32;

  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic wr_rst = 1'b1;
  logic rd_rst = 1'b1;
  logic wr_valid;
  logic [WIDTH-1:0] wr_data;
  logic wr_ready;
  logic wr_open;
  logic [$clog2(DEPTH+1)-1:0] wr_free;
  logic rd_valid;
  logic [WIDTH-1:0] rd_data;
  logic rd_ready;
  logic rd_open;
  logic rd_arrival;
  logic [7:0] rd_arrival_data;

  assign errors = read_errors + write_pointer_errors + read_pointer_errors + count_errors;

  always #(WRITE_HALF) wr_clk = ~wr_clk;
  always #(READ_HALF) rd_clk = ~rd_clk;

  atoll_elastic #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH),
    .TAP_LSB(0),
    .TAP_WIDTH(8)
  ) dut (
    .wr_clk(wr_clk),
    .wr_rst(wr_rst),
    .wr_peer_reset(1'b0),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .wr_ready(wr_ready),
    .wr_open(wr_open),
    .wr_free(wr_free),
    .rd_clk(rd_clk),
    .rd_rst(rd_rst),
    .rd_peer_reset(1'b0),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_ready(rd_ready),
    .rd_open(rd_open),
    .rd_arrival(rd_arrival),
    .rd_arrival_data(rd_arrival_data),
    .scan_enable(1'b0)
  );

  // scoreboard of words written since the last clear
  int unsigned next_write = 0;
  int unsigned reads = 0;
  int unsigned epoch = 0;
  int read_errors = 0;
  int write_pointer_errors = 0;
  int read_pointer_errors = 0;
  int count_errors = 0;
  logic [WIDTH-1:0] expected [$];

  assign wr_data = {epoch[7:0], next_write[23:0]};

  always @(posedge wr_clk) begin
    wr_valid <= !wr_rst && ($urandom % 4 != 0);
    if (wr_valid && wr_ready) begin
      expected.push_back(wr_data);
      next_write <= next_write + 1;
    end
  end

  always @(posedge rd_clk) begin
    rd_ready <= ($urandom % 3 != 0);
    if (rd_valid && rd_ready) begin
      if (expected.size() == 0) begin
        $error("depth %0d: read %h with nothing written", DEPTH, rd_data);
        read_errors <= read_errors + 1;
      end else begin
        if (rd_data !== expected[0]) begin
          $error("depth %0d: read %h, expected %h", DEPTH, rd_data, expected[0]);
          read_errors <= read_errors + 1;
        end
        void'(expected.pop_front());
      end
      reads <= reads + 1;
    end
  end

  // each pointer moves one bit at a time while its side is open
  logic [$bits(dut.wr_gray)-1:0] last_wr_gray;
  logic [$bits(dut.rd_gray)-1:0] last_rd_gray;
  logic last_wr_open;
  logic last_rd_open;

  always @(posedge wr_clk) begin
    last_wr_gray <= dut.wr_gray;
    last_wr_open <= wr_open;
    if (last_wr_open && wr_open && $countones(dut.wr_gray ^ last_wr_gray) > 1) begin
      $error("depth %0d: write pointer %b to %b", DEPTH, last_wr_gray, dut.wr_gray);
      write_pointer_errors <= write_pointer_errors + 1;
    end
  end

  always @(posedge rd_clk) begin
    last_rd_gray <= dut.rd_gray;
    last_rd_open <= rd_open;
    if (last_rd_open && rd_open && $countones(dut.rd_gray ^ last_rd_gray) > 1) begin
      $error("depth %0d: read pointer %b to %b", DEPTH, last_rd_gray, dut.rd_gray);
      read_pointer_errors <= read_pointer_errors + 1;
    end
  end

  // resets of either side, alone, in mid-traffic
  initial begin
    done = 1'b0;
    void'($urandom(SEED));
    repeat (4) @(posedge wr_clk);
    wr_rst = 1'b0;
    rd_rst = 1'b0;
    for (int round = 0; round < 12; round++) begin
      repeat (200 + $urandom % 200) @(posedge rd_clk);
      if (round % 2 == 0) begin
        @(posedge wr_clk);
        wr_rst <= 1'b1;
        repeat (1 + $urandom % 3) @(posedge wr_clk);
        wr_rst <= 1'b0;
      end else begin
        @(posedge rd_clk);
        rd_rst <= 1'b1;
        repeat (1 + $urandom % 3) @(posedge rd_clk);
        rd_rst <= 1'b0;
      end
      wait (!rd_open && !wr_open);
      expected.delete();
      epoch = epoch + 1;
      wait (rd_open && wr_open);
    end
    repeat (300) @(posedge rd_clk);
    if (reads < 500) begin
      $error("depth %0d: only %0d words read", DEPTH, reads);
      count_errors = count_errors + 1;
    end
    done = 1'b1;
  end

endmodule

module atoll_elastic_tb;

  logic [7:0] done;
  int errors [8];

  atoll_elastic_check #(.DEPTH(6), .SEED(1)) u_depth6_slow_write (.done(done[0]), .errors(errors[0]));
  atoll_elastic_check #(.DEPTH(8), .SEED(2)) u_depth8_slow_write (.done(done[1]), .errors(errors[1]));
  atoll_elastic_check #(.DEPTH(10), .SEED(3)) u_depth10_slow_write (.done(done[2]), .errors(errors[2]));
  atoll_elastic_check #(.DEPTH(12), .SEED(4)) u_depth12_slow_write (.done(done[3]), .errors(errors[3]));
  atoll_elastic_check #(.DEPTH(6), .WRITE_HALF(0.4444445), .READ_HALF(1.279872), .SEED(5)) u_depth6_fast_write (.done(done[4]), .errors(errors[4]));
  atoll_elastic_check #(.DEPTH(8), .WRITE_HALF(0.4444445), .READ_HALF(1.280128), .SEED(6)) u_depth8_fast_write (.done(done[5]), .errors(errors[5]));
  atoll_elastic_check #(.DEPTH(10), .WRITE_HALF(0.4444445), .READ_HALF(1.279872), .SEED(7)) u_depth10_fast_write (.done(done[6]), .errors(errors[6]));
  atoll_elastic_check #(.DEPTH(12), .WRITE_HALF(0.4444445), .READ_HALF(1.280128), .SEED(8)) u_depth12_fast_write (.done(done[7]), .errors(errors[7]));

  initial begin
    fork
      begin
        wait (&done);
      end
      begin
        #200000;
        $error("watchdog");
      end
    join_any
    if (errors.sum() == 0 && &done) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
