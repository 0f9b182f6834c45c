source flow/common.tcl

set mode $env(VIEW_MODE)
set corner $env(VIEW_CORNER)
set final $env(FINAL)
read_db $final.odb

# one corner a session
if {$corner eq "ff"} {
  set libraries $env(FAST_TIMING_LIBS)
} elseif {$corner eq "ss"} {
  set libraries $env(TIMING_LIBS)
} else {
  error "VIEW_CORNER must be ss or ff, not '$corner'"
}
foreach lib $libraries {
  read_liberty $lib
}
read_spef $final.spef

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
set_propagated_clock [all_clocks]

# late input wires at their slowest
# The model writer takes the wire from an input port to its first pins at the constraints' slew, zero here, and
# sweeps its slew axis only from those pins on. The late delay of a long wire grows with the slew at the port (by up
# to 4 ps on the fabric ports), so the model read more setup slack than the block at any slew above zero. Each such
# wire's late delay is therefore fixed at its value for the last slew of the kit's tables (320 ps), which leaves the
# model pessimistic by that growth at a fast slew instead.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} continue
  set port
}]
set_input_transition 320 $data_inputs
set wires {}
foreach port $data_inputs {
  foreach edge [get_timing_edges -from $port] {
    set pin [regsub -all {[^A-Za-z0-9_/]} [get_full_name [get_property $edge to_pin]] {\\&}]
    lappend wires [format "    (INTERCONNECT %s %s (::%.4f) (::%.4f))" [get_full_name $port] $pin \
      [get_property $edge delay_max_rise] [get_property $edge delay_max_fall]]
  }
}
set_input_transition 0 $data_inputs

set wire_file $env(STAGE_DIR)/views_${mode}_${corner}_wires.sdf
set out [open $wire_file w]
puts $out "(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"$env(DESIGN)\")\n (DIVIDER /)\n (TIMESCALE 1ps)"
puts $out " (CELL\n  (CELLTYPE \"$env(DESIGN)\")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE"
puts $out [join $wires \n]
puts $out "   )\n  )\n )\n)"
close $out
read_sdf $wire_file
puts "views: late delay of [llength $wires] input wires fixed at a 320 ps slew"

# timing the model is cut from
report_checks -path_delay max -group_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 1 -format end -digits 1

write_timing_model -library_name $env(DESIGN)_${mode}_$corner -cell_name $env(DESIGN) $env(VIEW_OUT)
