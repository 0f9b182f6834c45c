proc read_views {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(VT_TAGS) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
  read_timing_libs
}

proc read_timing_libs {} {
  foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
  }
}

proc load_stage {stage} {
  read_db $::env(STAGE_DIR)/$stage.odb
  read_timing_libs
  set_dont_use $::env(DONT_USE_CELLS)
  read_sdc $::env(FUNC_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {stage} {
  write_db $::env(STAGE_DIR)/$stage.odb
  write_def $::env(STAGE_DIR)/$stage.def
}

proc macro_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# slow and fast corners for the stages from the clock tree on; the SRAMs' typical view serves both
proc load_stage_corners {stage} {
  read_db $::env(STAGE_DIR)/$stage.odb
  define_corners slow fast
  foreach lib $::env(TIMING_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_TIMING_LIBS) {
    read_liberty -corner fast $lib
  }
  set_dont_use $::env(DONT_USE_CELLS)
  read_sdc $::env(FUNC_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
  }
}

# the SDC's port budgets follow the tree once it is built
proc read_sdc_after_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
}
