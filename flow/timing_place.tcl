source flow/common.tcl
load_stage 2_gpl

set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)
global_placement -timing_driven -incremental -density $env(PLACE_DENSITY)

save_stage 3_tdp
