rtl/atoll_pkg.sv
rtl/atoll_grade_1125.sv
rtl/atoll_sync.sv
rtl/atoll_reset_sync.sv
rtl/atoll_axi.sv
rtl/atoll_config.sv
tests/unit/atoll_axi_config_tb.sv
