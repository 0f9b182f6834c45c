include = "signoff/atoll_tc.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/atoll_tc/synth/atoll_tc.v"
def = "build/atoll_tc/final/atoll_tc.def"
gds = "build/atoll_tc/final/atoll_tc.gds"

[[mode]]
name = "func"
sdc = ["constraints/atoll_tc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atoll_tc_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
