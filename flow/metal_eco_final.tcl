source flow/common.tcl
source flow/stage_timing.tcl

# the spliced DEF, timed at both corners like the release 1.1 final stage
set platform $env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $env(VT_TAGS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $env(ECO_DIR)/spliced.def
define_corners slow fast
foreach lib $env(TIMING_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $env(FAST_TIMING_LIBS) {
  read_liberty -corner fast $lib
}
set_dont_use $env(DONT_USE_CELLS)
source $platform/setRC.tcl
source $env(PNR_SETTINGS)
read_sdc_after_tree
check_placement

set final $env(ECO_DIR)/$env(DESIGN)
write_db $final.odb
write_def $final.def
write_verilog $final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef
report_stage_timing metal_eco "extracted parasitics of the metal ECO, propagated clocks"
