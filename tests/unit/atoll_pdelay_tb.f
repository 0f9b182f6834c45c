rtl/atoll_pkg.sv
tb/models/fakeram7_64x28.sv
rtl/atoll_sram_64x28.sv
rtl/atoll_pdelay.sv
tests/unit/atoll_pdelay_tb.sv
