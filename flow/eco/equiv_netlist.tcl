source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# The RTL ties the scan outputs low and the reference leaves them out, so
# the netlist for equivalence leaves them out too. The database is not
# written again.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.equiv.v
