source flow/common.tcl
load_stage_corners 6_grt
read_sdc_after_tree

set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)
detailed_route -output_drc $env(STAGE_DIR)/7_route_drc.rpt -droute_time_limit $env(DETAIL_ROUTE_TIME_LIMIT)

save_stage 7_route
