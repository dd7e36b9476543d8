source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

if {$::env(STEP) eq "global"} {
    # A target density of 0.8, up from 0.62, packs the logic of each unit closer: the core is a third full, and
    # shorter wires switch less. With it, standard-cell power at full load fell from 25.78 to 25.05 mW on its own
    # at 0.75 (runs/power_recovery.rst); 0.85 stopped the early clock's search, which found no arrival at a macro.
    global_placement -timing_driven -routability_driven -density 0.8 -pad_left 1 -pad_right 1

    set scan_step stitch
    source [file join $flow_dir scan.tcl]

    # the lockup latches and their ties come after the grid's connection
    global_connect
    save_stage 4_global
}

if {$::env(STEP) eq "detail"} {
    # Ports get their buffers before the first repair, which otherwise hangs a distant slew buffer straight on a
    # scan input pin and leaves a 1.6 mm wire on the port, too much load for the block's timing model to carry.
    buffer_ports -inputs -outputs
    estimate_parasitics -placement
    repair_design
    global_placement -incremental -timing_driven -density 0.8 -pad_left 1 -pad_right 1
    estimate_parasitics -placement
    repair_design

    # The placer pulls a port buffer along its net towards the logic, and later repairs replace it with a
    # buffer of their own anywhere along the net. Each goes back to its pin before legalization and is kept
    # from repair, so that the port sees only its buffer's input and a short wire.
    set core [$block getCoreArea]
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 1} continue
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set pin [$port getBBox]
        set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], ([$pin xMin] + [$pin xMax]) / 2))}]
        set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], ([$pin yMin] + [$pin yMax]) / 2))}]
        $inst setLocation $x $y
        $inst setDoNotTouch 1
    }

    # the reset tree, firm through incremental placement, is legalized with the rest
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }

    set_placement_padding -global -left 1 -right 1
    detailed_placement
    optimize_mirroring
    check_placement -verbose

    estimate_parasitics -placement
    report_checks -path_delay max -group_path_count 5 -format end > $build_dir/place_setup.rpt
    report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $build_dir/place_worst.rpt
    report_wns
    report_tns
    report_design_area
    save_stage 5_place
}
