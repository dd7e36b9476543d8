read_db $::env(PLACED_DB)
set block [ord::get_db_block]

write_verilog $::env(PLACED_NETLIST)

# scan outputs off a copy, as the reference has none
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(SCANLESS_NETLIST)
