read_db $::env(LAYOUT_DIR)/4_global.odb
set block [ord::get_db_block]

# the TopMetal1 straps of VDD removed, which cuts the rails off the TopMetal2 taps
foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
            odb::dbSBox_destroy $wire
        }
    }
}

write_db $::env(LAYOUT_DIR)/[file rootname [file tail [info script]]].odb
