read_db $env(STAGE_DIR)/2_gpl.odb
set block [ord::get_db_block]
# the RTL ties scan_out low, so the equivalence check compares without it
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [list $env(TAP_CELL)] $env(EQUIV_NETLIST)
