{
  "top": "atoll_tc",
  "files": [
    "rtl/atoll_pkg.sv",
    "rtl/atoll_grade_1125.sv",
    "rtl/atoll_sync.sv",
    "rtl/atoll_reset_sync.sv",
    "rtl/atoll_clock_gate.sv",
    "rtl/atoll_elastic.sv",
    "rtl/atoll_sram_128x64.sv",
    "rtl/atoll_sram_64x256.sv",
    "rtl/atoll_sram_64x28.sv",
    "rtl/atoll_time_base.sv",
    "rtl/atoll_time_copy.sv",
    "rtl/atoll_tx_grid.sv",
    "rtl/atoll_rx_front.sv",
    "rtl/atoll_parser.sv",
    "rtl/atoll_rx_path.sv",
    "rtl/atoll_rewriter.sv",
    "rtl/atoll_tx_format.sv",
    "rtl/atoll_pdelay.sv",
    "rtl/atoll_sync_track.sv",
    "rtl/atoll_axi.sv",
    "rtl/atoll_config.sv",
    "rtl/atoll_tc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.888889, "target_ns": 0.888889},
    {"port": "cfg_clk", "period_ns": 1.777778, "target_ns": 1.777778},
    {"port": "rx_clk_a", "period_ns": 2.559744, "target_ns": 2.559744},
    {"port": "rx_clk_b", "period_ns": 2.559744, "target_ns": 2.559744},
    {"port": "rx_clk_i", "period_ns": 2.559744, "target_ns": 2.559744},
    {"port": "tx_clk", "period_ns": 2.559744, "target_ns": 2.559744}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false},
    {"port": "rx_rst_a_n", "active": "low", "sync": false},
    {"port": "rx_rst_b_n", "active": "low", "sync": false},
    {"port": "rx_rst_i_n", "active": "low", "sync": false},
    {"port": "tx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "atoll_tc_tb",
    "files": ["tb/models/fakeram7_128x64.sv", "tb/models/fakeram7_64x256.sv", "tb/models/fakeram7_64x28.sv", "tb/atoll_model_pkg.sv", "tb/atoll_tc_tb.sv"],
    "inc": ["tests/cases", "tb"],
    "data": ["tests/cases/atoll_compensation.svh"],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": ["+test=workload", "+test=calibration", "+test=burst_ppm", "+test=stall", "+test=backpressure", "+test=time", "+test=resets", "+test=errors", "+test=pdelay", "+test=sync", "+test=release", "+test=cases"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/atoll_model_pkg.sv",
  "macros": ["fakeram7_128x64", "fakeram7_64x256", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/atoll_tc_func.sdc"]},
  "goal": {"figure": "bench_line_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": ["IEC 62439-3 PTP profile slides"]}
}
