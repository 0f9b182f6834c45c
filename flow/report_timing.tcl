source flow/common.tcl
load_stage 4_place

set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)
estimate_parasitics -placement

set report $env(STAGE_DIR)/timing.rpt
set summary ""
with_output_to_variable summary {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set paths ""
foreach clock {core_clk cfg_clk rx_clk_a rx_clk_b rx_clk_i tx_clk} {
  append paths "\n$clock\n"
  with_output_to_variable text {
    report_checks -path_delay max -to [get_clocks $clock] -group_path_count 3 -format end -digits 1
    report_checks -path_delay min -to [get_clocks $clock] -group_path_count 3 -format end -digits 1
  }
  append paths $text
}
set worst ""
with_output_to_variable worst {
  report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
}
set file [open $report w]
puts $file "timing at SS after placement, ideal clocks, placement parasitics"
puts $file $summary
puts $file $paths
puts $file $worst
close $file
