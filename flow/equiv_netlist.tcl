# the placed database, or a synthesized netlist given as EQUIV_SOURCE
if {[info exists env(EQUIV_SOURCE)]} {
  source flow/common.tcl
  read_views
  read_verilog $env(EQUIV_SOURCE)
  link_design $env(DESIGN)
} else {
  read_db $env(STAGE_DIR)/2_gpl.odb
}
set block [ord::get_db_block]
# the RTL ties scan_out low, so the equivalence check compares without it
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [list $env(TAP_CELL)] $env(EQUIV_NETLIST)
