# the 1.25 GHz grade: core_clk at 800 ps and cfg_clk at 1,600 ps, the RTL's grade reset values and the
# grade's own compensation table, on the 1.125 GHz grade's outline, floorplan and grid
include = ["signoff/atoll_tc_1g25.limits.toml", "signoff/atoll_tc.power.toml", "signoff/atoll_tc.common.toml"]
design = "design_1g25.json"

[vars]
build = "build/atoll_tc_1g25"
func_sdc = "constraints/atoll_tc_func_1g25.sdc"
