// Core clock grade 1.25 GHz (core_clk 800 ps). The design description of a grade names one grade file,
// each of which declares this package with the reset values that follow the core period (specification,
// Core clock grades).
package atoll_grade_pkg;

  // local time per core cycle, 4 ns bits and 32 fraction bits: 2^32 x 0.8 rounded
  localparam logic [35:0] NOMINAL_INCREMENT = 36'h0_CCCC_CCCD;
  // ticks of 1,024 core cycles: 1 s for the Pdelay interval, 10 ms for the Sync expiry, rounded down
  localparam logic [31:0] PDELAY_INTERVAL_RESET = 32'd1_220_703;
  localparam logic [31:0] SYNC_EXPIRY_RESET = 32'd12_207;

endpackage
