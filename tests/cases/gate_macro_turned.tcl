read_db $::env(LAYOUT_DIR)/4_global.odb
set block [ord::get_db_block]

# one frame fifo slice turned on its side in place
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        break
    }
}

write_db $::env(LAYOUT_DIR)/[file rootname [file tail [info script]]].odb
