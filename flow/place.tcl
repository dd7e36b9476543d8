source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

if {$::env(STEP) eq "global"} {
    global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

    set scan_step stitch
    source [file join $flow_dir scan.tcl]

    # the lockup latches and their ties come after the grid's connection
    global_connect
    save_stage 4_global
}

if {$::env(STEP) eq "detail"} {
    estimate_parasitics -placement
    repair_design
    global_placement -incremental -timing_driven -density 0.62 -pad_left 1 -pad_right 1
    estimate_parasitics -placement
    repair_design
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
