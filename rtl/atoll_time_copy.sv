module atoll_time_copy (
  input  logic core_clk,
  input  logic [15:0] cycle_gray,
  input  logic core_running,
  input  logic clk,
  output logic [15:0] count_gray,
  output logic count_valid
);

  // re-registered beside the destination so that the Gray bus to its synchronizer is short
  logic [15:0] local_gray;
  logic local_valid;

  always_ff @(posedge core_clk) begin
    local_gray <= cycle_gray;
    local_valid <= core_running;
  end

  atoll_sync #(.WIDTH(17)) u_sync (
    .clk(clk),
    .d({local_valid, local_gray}),
    .q({count_valid, count_gray})
  );

endmodule
