rtl/atoll_pkg.sv
tb/models/fakeram7_128x64.sv
tb/models/fakeram7_64x256.sv
rtl/atoll_sram_128x64.sv
rtl/atoll_sram_64x256.sv
rtl/atoll_sync_track.sv
tests/unit/atoll_sync_track_tb.sv
