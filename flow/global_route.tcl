source flow/common.tcl
source flow/stage_timing.tcl
load_stage_corners 5_cts
read_sdc_after_tree

set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $env(SIGNAL_LAYERS) $env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $env(STAGE_DIR)/6_grt_congestion.rpt

estimate_parasitics -global_routing
report_stage_timing 6_grt_before_repair "global-route parasitics, propagated clocks, before repair"

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $env(SETUP_SLACK_MARGIN) -hold -hold_margin $env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_stage_timing 6_grt "global-route parasitics, propagated clocks"
save_stage 6_grt
