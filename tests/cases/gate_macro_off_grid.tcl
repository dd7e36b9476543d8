read_db $::env(LAYOUT_DIR)/4_global.odb
set block [ord::get_db_block]

# one macro moved by one manufacturing grid step, off the routing tracks
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + [[ord::get_db_tech] getManufacturingGrid]}] $y
        break
    }
}

write_db $::env(LAYOUT_DIR)/[file rootname [file tail [info script]]].odb
