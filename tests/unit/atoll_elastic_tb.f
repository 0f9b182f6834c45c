tests/unit/icg_cell_model.sv
rtl/atoll_pkg.sv
rtl/atoll_sync.sv
rtl/atoll_clock_gate.sv
rtl/atoll_elastic.sv
tests/unit/atoll_elastic_tb.sv
