source flow/common.tcl

# the new logic in one mode (ECO_MODE_SDC) at SS and FF with the extracted parasitics: the worst setup and
# hold of each register that it reaches, and the worst path through its nets
set final $env(ECO_DIR)/$env(DESIGN)
read_db $final.odb
define_corners slow fast
foreach lib $env(TIMING_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $env(FAST_TIMING_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $env(ECO_MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $final.spef

set endpoints {spare_39_7/D spare_38_7/D u_config.read_value\[4\]$_DFFE_PP_/D u_config.irq$_DFF_P_/D}
set file [open $env(ECO_REPORT) w]
foreach corner {slow fast} {
  foreach endpoint $endpoints {
    foreach delay {max min} {
      set text ""
      with_output_to_variable text {
        report_checks -path_delay $delay -to [get_pins $endpoint] -corner $corner -format end -digits 1
      }
      puts $file "$corner $delay to $endpoint"
      puts $file $text
    }
  }
  foreach delay {max min} {
    set text ""
    with_output_to_variable text {
      report_checks -path_delay $delay -through [get_nets eco_*] -corner $corner -fields {fanout cap slew} -digits 1
    }
    puts $file "$corner $delay through the new nets"
    puts $file $text
  }
}

# limits of the kit's cells, which the new wires load
foreach corner {slow fast} {
  set text ""
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner -digits 3
  }
  puts $file "$corner slew, capacitance and fanout violators"
  puts $file $text
}
close $file
