source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# constraints behind the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# global route
# Metal2 and Metal3 are held back most, since pin access on the lower layers decides how long detailed routing takes.
set_global_routing_layer_adjustment Metal1 0.3
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/groute_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $build_dir/groute_hold.rpt

# repair on global routes
# Sign-off's slow corner takes 1.12 times the nominal capacitance of the rules, so limits keep that much in hand.
repair_design -cap_margin 12 -slew_margin 12
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.05
# Sizing recovery: cells on paths with more than 0.15 ns of setup slack are made smaller and buffers that those
# paths do not need are taken out, for power and area, before detailed routing. The margin leaves the +0.10 ns of
# the specification's recovery bound with room for what routing takes back.
repair_timing -recover_power 100 -setup_margin 0.15
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min
save_stage 7_groute

# detailed route
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -droute_time_limit 5400

# fill
# Decap cells are left out because their Metal1 breaks M1.b next to some cells.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 7_route

check_antennas
detailed_route -check_only -output_drc $build_dir/route_check.rpt

# reports on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
report_wns
report_tns
report_worst_slack -min
foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 3 -format end > $build_dir/route_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 3 -format end > $build_dir/route_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/route_electrical.rpt
report_design_area
