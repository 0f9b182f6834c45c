source flow/common.tcl
source flow/stage_timing.tcl
load_stage_corners 7_route
read_sdc_after_tree

set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(STAGE_DIR)/7_route.spef
read_spef $env(STAGE_DIR)/7_route.spef
report_stage_timing 8_eco_before "extracted parasitics of the routed design, before the ECO"

# the last misses, repaired on the routed database; only the nets that the repair touches are routed again
global_route -start_incremental

# every port gets a buffer of its own: buffer_ports leaves out the scan outputs, which the case analysis holds
# constant, and repair may take out a port buffer that it finds no use for
proc is_buffer {iterm} {
  regexp {^BUF} [[[$iterm getInst] getMaster] getName]
}
set port_buffer BUFx4_ASAP7_75t_R
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] && ![is_buffer $iterm]} {
      set bare 1
    }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![is_buffer $iterm]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer
    incr port_buffers
  }
}
puts "port buffers: $port_buffers added"
repair_timing -setup -setup_margin $env(SETUP_SLACK_MARGIN) -hold -hold_margin $env(ECO_HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $env(STAGE_DIR)/8_eco_drc.rpt -droute_time_limit $env(DETAIL_ROUTE_TIME_LIMIT)

save_stage 8_eco
