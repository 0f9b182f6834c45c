tb/models/fakeram7_128x64.sv
tb/models/fakeram7_64x256.sv
tb/models/fakeram7_64x28.sv
tests/scan/atoll_scan_tb.sv
