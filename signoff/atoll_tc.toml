include = ["signoff/atoll_tc.limits.toml", "signoff/atoll_tc.power.toml", "signoff/atoll_tc.common.toml"]
design = "design.json"

# the flow's build folder; another run is signed off with -D build=FOLDER
[vars]
build = "build/atoll_tc"
func_sdc = "constraints/atoll_tc_func.sdc"

# hand-off views kept in the repository, equal to a fresh build
[[rebuilt]]
committed = "views/atoll_tc.lef"
built = "$build/views/atoll_tc.lef"

[[rebuilt]]
committed = "views/atoll_tc_func_ss.lib"
built = "$build/views/atoll_tc_func_ss.lib"

[[rebuilt]]
committed = "views/atoll_tc_func_ff.lib"
built = "$build/views/atoll_tc_func_ff.lib"

[[rebuilt]]
committed = "views/atoll_tc_shift_ss.lib"
built = "$build/views/atoll_tc_shift_ss.lib"

[[rebuilt]]
committed = "views/atoll_tc_shift_ff.lib"
built = "$build/views/atoll_tc_shift_ff.lib"

[[rebuilt]]
committed = "views/atoll_tc_compensation.csv"
built = "$build/views/atoll_tc_compensation.csv"
