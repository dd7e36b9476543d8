read_db $::env(LAYOUT_DIR)/4_global.odb
set block [ord::get_db_block]

# one incoming-label bank moved half its height onto its neighbour
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        lappend banks $inst
    }
}
set first [lindex [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}}} $banks] 0]
foreach inst $banks {
    if {$inst ne $first && [lindex [$inst getLocation] 0] == [lindex [$first getLocation] 0]} {
        set neighbour $inst
        break
    }
}
set box [$neighbour getBBox]
set step [expr {420 * round(([$box yMax] - [$box yMin]) / 2 / 420.0)}]
$first setPlacementStatus PLACED
$first setLocation [lindex [$first getLocation] 0] [expr {[$box yMin] - $step}]

write_db $::env(LAYOUT_DIR)/[file rootname [file tail [info script]]].odb
