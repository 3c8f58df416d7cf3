# Writes the placed netlist for eqcheck: no physical cells, and no scan outputs, which the RTL drives
# with constants and the chains drive in layout.
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQUIV_NETLIST)
