read_db $::env(LAYOUT_DIR)/4_global.odb
set block [ord::get_db_block]

# one buffer left off the ground net, as a cell added after the global connection would be
foreach inst [$block getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        [$inst findITerm VSS] disconnect
        break
    }
}

write_db $::env(LAYOUT_DIR)/[file rootname [file tail [info script]]].odb
