read_db $::env(LAYOUT_DIR)/4_global.odb
set block [ord::get_db_block]

# the lowest macro moved into the die margin below the core, still on the track grid
set lowest NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ($lowest eq "NULL" || [lindex [$inst getLocation] 1] < [lindex [$lowest getLocation] 1])} {
        set lowest $inst
    }
}
$lowest setPlacementStatus PLACED
$lowest setLocation [lindex [$lowest getLocation] 0] 0

write_db $::env(LAYOUT_DIR)/[file rootname [file tail [info script]]].odb
