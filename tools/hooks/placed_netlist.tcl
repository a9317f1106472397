# Netlist of a placed database for the equivalence check: scan outputs
# taken off, taps left out, since neither is in the RTL's function
read_db $::env(DATABASE)
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_OUT)
