source flow/common.tcl
source flow/stage_timing.tcl
set stage $env(TIMING_STAGE)
load_stage_corners $stage

set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)
if {[regexp {^[1-4]_} $stage]} {
  set basis "placement parasitics, ideal clocks"
} else {
  read_sdc_after_tree
  set basis "placement parasitics, propagated clocks"
}
estimate_parasitics -placement
report_stage_timing ${stage}_corners $basis
