tests/unit/icg_cell_model.sv
rtl/atoll_pkg.sv
rtl/atoll_grade_1125.sv
rtl/atoll_sync.sv
rtl/atoll_reset_sync.sv
rtl/atoll_clock_gate.sv
rtl/atoll_elastic.sv
rtl/atoll_time_base.sv
rtl/atoll_time_copy.sv
rtl/atoll_rx_front.sv
rtl/atoll_parser.sv
rtl/atoll_rx_path.sv
tests/unit/atoll_rx_path_tb.sv
