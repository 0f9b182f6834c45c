# trial of a 1.25 GHz grade: the same RTL and bench, with core_clk at 800 ps and cfg_clk at 1,600 ps and the
# grade's own compensation table; only its function checks are run, since the grade has no layout and no
# limits of its own
kind = "block"
kit = "asap7"
design = "design_1g25.json"
related_clocks = [["core_clk", "cfg_clk"]]
patience = 3

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]
