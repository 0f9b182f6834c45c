source flow/common.tcl

set mode $env(VIEW_MODE)
set corner $env(VIEW_CORNER)
set final $env(STAGE_DIR)/final/$env(DESIGN)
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

# timing the model is cut from
report_checks -path_delay max -group_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 1 -format end -digits 1

write_timing_model -library_name $env(DESIGN)_${mode}_$corner -cell_name $env(DESIGN) $env(VIEW_OUT)
