source flow/common.tcl
source flow/stage_timing.tcl
load_stage_corners 8_eco
read_sdc_after_tree

filler_placement $env(FILL_CELLS)
global_connect
check_placement

set final $env(STAGE_DIR)/final
file mkdir $final
write_db $final/$env(DESIGN).odb
write_def $final/$env(DESIGN).def
write_verilog $final/$env(DESIGN).v

extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/$env(DESIGN).spef
read_spef $final/$env(DESIGN).spef
report_stage_timing final "extracted parasitics, propagated clocks"
