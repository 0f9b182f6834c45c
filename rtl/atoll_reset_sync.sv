module atoll_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic close,
  output logic rst
);

  logic synced_n;
  logic delayed_n;

  atoll_sync #(.WIDTH(1), .STAGES(2)) u_sync (
    .clk(clk),
    .d(rst_n_in),
    .q(synced_n)
  );

  always_ff @(posedge clk) begin
    delayed_n <= synced_n;
  end

  // ports close one cycle before the logic behind them is reset, and open only after it is released
  // scan_mode holds both released, so the raw reset reaches nothing but the synchronizer
  assign close = !scan_mode && !(synced_n && delayed_n);
  assign rst = !scan_mode && !delayed_n;

endmodule
