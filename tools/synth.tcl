foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}

set_dont_use $env(DONT_USE_CELLS)

read_rtl -top atoll_tc $env(SYNTH_SOURCES)

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {[info exists env(SYNTH_COUNT)]} {
  set_keep_hierarchy -all -across
}
set_thread_count $env(SYNTH_THREADS)

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

if {[info exists env(SYNTH_COUNT)]} {
  synthesize
  report_cell_usage
  exit
}

file mkdir $env(SYNTH_OUT)/stages
synthesize -stages $env(SYNTH_OUT)/stages
write_netlist $env(SYNTH_OUT)/atoll_tc.v
report_results
report_checks -path_count 5
