read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# The reference has no scan outputs, so the netlist loses them too.
foreach port [$block getBTerms] {
    if {[string match {scan_out*} [$port getName]]} { odb::dbBTerm_destroy $port }
}
# Taps and fill have no logic.
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(EQUIV_NETLIST)
