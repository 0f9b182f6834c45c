source flow/common.tcl
load_stage 3_tdp

set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)
estimate_parasitics -placement

# port buffers, then slew, capacitance and fanout, which also gives scan_en its buffer tree
buffer_ports
repair_design

detailed_placement
optimize_mirroring
check_placement

save_stage 4_place
write_verilog $env(STAGE_DIR)/4_place.v
