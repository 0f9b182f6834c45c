tb/models/fakeram7_128x64.sv
tb/models/fakeram7_64x256.sv
tb/models/fakeram7_64x28.sv
tests/reset_x/atoll_reset_x_tb.sv
