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
