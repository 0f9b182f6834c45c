include = ["signoff/atoll_tc.limits.toml", "signoff/atoll_tc.power.toml", "signoff/atoll_tc.common.toml"]
design = "design.json"

# the flow's build folder; another run is signed off with -D build=FOLDER
[vars]
build = "build/atoll_tc"
func_sdc = "constraints/atoll_tc_func.sdc"

# the committed hand-off views are those of release 1.2, whose layout is rebuilt from its own commit, so a
# new layout of these sources has no committed views to equal
