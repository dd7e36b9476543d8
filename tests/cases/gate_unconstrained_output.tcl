read_db $::env(LAYOUT_DIR)/4_global.odb
set block [ord::get_db_block]

# a spare output on a flop with no output delay
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        set port [odb::dbBTerm_create [[$inst findITerm Q] getNet] spare_out]
        $port setIoType OUTPUT
        break
    }
}

write_db $::env(LAYOUT_DIR)/[file rootname [file tail [info script]]].odb
