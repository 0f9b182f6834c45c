module atoll_time_base
  import atoll_pkg::*;
  import atoll_grade_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic time_load,
  input  cfg_t cfg,
  output local_time_t time_now,
  output increment_t increment,
  output logic [15:0] cycle_count,
  output logic [15:0] cycle_gray,
  output logic time_valid,
  output logic time_step,
  output local_time_t captured_time
);

  localparam logic [30:0] NS_PER_SECOND = 31'd1_000_000_000;

  // one cycle of local time, with an optional one-time adjustment
  logic apply_load;
  logic apply_adjust;
  logic [29:0] add_ns;
  logic [47:0] add_sec;
  logic [62:0] fine_sum;
  logic [30:0] ns_sum;
  logic [30:0] ns_wrapped;
  logic wrap;

  assign apply_load = time_load && cfg.load_arm;
  assign apply_adjust = cfg.adjust_strobe && !time_valid;
  assign time_step = apply_load || apply_adjust;
  assign add_ns = apply_adjust ? cfg.adjust_ns : '0;
  assign add_sec = apply_adjust ? cfg.adjust_sec : '0;

  assign fine_sum = {1'b0, time_now.ns, time_now.frac} + {27'd0, increment} + {1'b0, add_ns, 32'd0};
  assign ns_sum = fine_sum[62:32];
  assign ns_wrapped = ns_sum - NS_PER_SECOND;
  assign wrap = !ns_wrapped[30];

  always_ff @(posedge clk) begin
    if (rst) begin
      time_now <= '0;
      increment <= NOMINAL_INCREMENT;
      time_valid <= 1'b0;
      captured_time <= '0;
    end else begin
      if (time_load) begin
        captured_time <= time_now;
      end

      if (apply_load) begin
        time_now.sec <= cfg.load_sec;
        time_now.ns <= cfg.load_ns;
        time_now.frac <= '0;
        increment <= cfg.increment_stage;
      end else begin
        time_now.sec <= time_now.sec + add_sec + 48'(wrap);
        time_now.ns <= wrap ? ns_wrapped[29:0] : ns_sum[29:0];
        time_now.frac <= fine_sum[31:0];
      end

      if (apply_load || apply_adjust) begin
        time_valid <= 1'b1;
      end
    end
  end

  // free-running cycle count for the time copies
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= '0;
      cycle_gray <= '0;
    end else begin
      cycle_count <= cycle_count + 1'b1;
      cycle_gray <= (cycle_count + 1'b1) ^ ((cycle_count + 1'b1) >> 1);
    end
  end

endmodule
