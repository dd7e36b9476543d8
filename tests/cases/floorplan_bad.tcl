set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_db $::env(LAYOUT_DIR)/3_pdn.odb
set block [ord::get_db_block]

# one incoming-label bank turned on its side
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        break
    }
}

# one ingress pin moved to the west edge
place_pin -pin_name s_axis_tvalid -layer Metal3 -location {0.5 800.0} -pin_size {1.0 0.2}

# utilization far from the target
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 400000}]]

write_def $::env(LAYOUT_DIR)/floorplan_bad.def
