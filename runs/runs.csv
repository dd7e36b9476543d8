run,stage reached,worst_setup_ns,tns_ns,worst_hold_ns,overflow,drc_count,area_um2,utilization_pct,commit,record
place_12_contexts,detailed placement (ideal clocks),0.56,0.00,,,,2606781,54.6,1c3a132,
cts_first_tree,clock tree (trial),,,,,,,,d11e148,clock_tree.rst
cts_balance_overshoot,clock tree before repair,-0.48,-15.98,-1.84,,,,,d11e148,clock_tree.rst
cts_balanced,clock tree and repair,1.10,0.00,0.10,,,2650499,55.0,d11e148,clock_tree.rst
route_kit_lef,final DEF and GDS,1.19,0.00,0.06,3212 over adjusted capacity (0 over real),0,2656617,55.0,58f1074,first_route.rst
shift_hold_check,shift timing of route_kit_lef,,,-0.11,,,,,58f1074,shift_hold.rst
route_flow_sdc,final DEF and GDS,1.12,0.00,-0.002,3126 over adjusted capacity (0 over real),0,2660923,55.0,fa3d446,shift_hold.rst
signoff_timing_1,sign-off timing checks,1.328,0.00,0.090,,,,,fa3d446,signoff_timing.rst
signoff_structure_1,sign-off structure and crossings,,,,,,,,fa3d446,signoff_timing.rst
route_names,final DEF and GDS (after ECO),0.578,0.00,0.102,,0,2670554,55.0,b4fdff1,signoff_timing.rst
signoff_structure_2,sign-off structure and crossings,,,,,,,,844414a,signoff_timing.rst
signoff_build,final DEF and GDS (ECO found nothing),1.025,0.00,0.046,3241 over adjusted capacity (0 over real),0,2661387,55.0,9c60951,signoff_full.rst
signoff_whole_1,whole sign-off (FAIL: clocks electrical gatesim mutants record),0.902,0.00,0.082,3241 over adjusted capacity (0 over real),0,2661387,55.0,9c60951,signoff_full.rst
build2_timing,sign-off slack electrical clocks (FAIL: clocks),1.110,0.00,0.076,,0,2655536,55.0,db542aa,clock_skew.rst
signoff_whole_2,whole sign-off (FAIL: clocks; pending: mutants),1.110,0.00,0.076,,0,2655536,55.0,8cb25cc,signoff_full.rst
skew_root_buffer_repair,sign-off clocks slack electrical routing antenna (pass),1.184,0.00,0.083,,0,2665678,55.0,cf46137,clock_skew.rst
signoff_whole_3,whole sign-off (OPEN: mutants; own checks: clock-tree),1.184,0.00,0.083,,0,2665679,54.9,ac49215,signoff_full.rst
eco_balance_1,sign-off parasitics slack electrical clocks (ECO balance on the platform's RC),0.401,0.00,0.103,,,,,80df594,clock_balance.rst
eco_balance_2,sign-off parasitics slack electrical clocks (ECO balance on the LEF's cut resistances),0.392,0.00,0.116,,,,,db71d7d,clock_balance.rst
sram_branch_fix,sign-off equiv slack electrical clocks (SRAM clocks above every gate),1.313,0.00,0.110,,,,,da4246f,sram_clock_branch.rst
signoff_whole_4,whole sign-off (PASS; own checks 17 of 17),1.313,0.00,0.110,,0,2655915,54.7,1ac4f7b,signoff_full.rst
signoff_whole_5,whole sign-off from a clean checkout (PASS; own checks 17 of 17),1.313,0.00,0.110,,0,2655915,54.7,744148d,signoff_full.rst
signoff_release,release sign-off (PASS),1.313,0.00,0.110,,0,2655915,54.7,744148d,signoff_full.rst
drc_extra_rules_1,sign-off drc with the extra rules (ERROR: extra deck not finished in 180 minutes; main deck 0 markers),,,,,,,,6a229e9,drc_extra_rules.rst
drc_extra_rules_2,sign-off drc with the extra rules on the release layout (ERROR: extra deck not finished in 180 minutes; main deck 0 markers),,,,,,,,1ac4f7b,drc_extra_rules.rst
drc_extra_windows,kit's extra rules in 32 windows with a 30 um halo (PASS: 0 markers),,,,,0,,,1ac4f7b,drc_extra_rules.rst
eco1_build_1,release 1.1 ECO on release 1.0's final database; sign-off logic timing layout (FAIL: 32 nets without parasitics; bracketed names of new cells),,,,,,,,before 16d048e,eco1_exc_tc.rst
eco1_build_3,release 1.1 ECO; sign-off logic timing layout (PASS; 15 cells added; 54 nets rerouted),1.313,0.00,0.110,,,2656275,54.7,before 16d048e,eco1_exc_tc.rst
eco1_record,release 1.1 whole sign-off with --record (OPEN: mutants 83.3%; 30 passed),1.313,0.00,0.110,,0,2656275,54.7,239da07,eco1_exc_tc.rst
signoff_whole_6_release_1_0,whole sign-off of both releases from a clean clone beside the locked limits: release 1.0 (PASS; 31 passed; own checks 17 of 17),1.313,0.00,0.110,,0,2655915,54.7,bf78a84,signoff_full.rst
signoff_whole_6_release_1_1,whole sign-off of both releases from a clean clone beside the locked limits: release 1.1 (OPEN: mutants 83.3%; 31 passed; own checks 17 of 17),1.313,0.00,0.110,,0,2656275,54.7,bf78a84,signoff_full.rst
signoff_release_1_1,release sign-off of release 1.1 beside the locked limits (FAIL: mutants 83.3%; 31 passed),1.313,0.00,0.110,,0,2656275,54.7,bf78a84,signoff_full.rst
signoff_release_1_0_lock,release sign-off of release 1.0 beside the locked limits (PASS; 31 passed; lock judged),1.313,0.00,0.110,,0,2655915,54.7,bf78a84,signoff_full.rst
eco1_mutant_proofs_read,release 1.1 mutant proof logs of the record run read (5 survivors undecided: each reachability proof cut by its CPU limit),,,,,,,,239da07,eco1_mutant_proofs.rst
eco1_mutants_patience10,release 1.1 mutants with patience = 10 (OPEN: 25 of 30; the proofs kept their CPU limits of 20 and 21 s),,,,,,,,9d72b9d,eco1_mutant_proofs.rst
eco1_mutants_new_tests,release 1.1 mutants with the cases for each survivor in the bist resets and errors runs (OPEN: 25 of 30; no survivor caught),,,,,,,,5d0dd9b,eco1_mutant_proofs.rst
eco1_drc_extra_windows,release 1.1 kit's extra rules in 32 windows with a 30 um halo (PASS: 0 markers),,,,,0,,,bf78a84,drc_extra_rules.rst
eco1_mutants_retry,release 1.1 mutants again on a new machine with sign-off 1.6d (OPEN: 25 of 30; the proofs still carry CPU limits of 20 and 21 s),,,,,,,,f2bdc42,eco1_mutant_proofs.rst
signoff_whole_8_release_1_0,whole sign-off of release 1.0 from a clean clone beside the locked limits (PASS; 31 passed; own checks 17 of 17),1.313,0.00,0.110,,0,2655915,54.7,f2bdc42,signoff_full.rst
signoff_whole_8_release_1_1,whole sign-off of release 1.1 from a clean clone beside the locked limits (OPEN: mutants 83.3% alone; 31 passed; own checks 17 of 17),1.313,0.00,0.110,,0,2656275,54.7,f2bdc42,signoff_full.rst
signoff_release_1_0_8,release sign-off of release 1.0 on the eighth whole run's build beside the locked limits (PASS; 31 passed; lock judged),1.313,0.00,0.110,,0,2655915,54.7,f2bdc42,signoff_full.rst
eco1_bench_pin_monitor_bind,release 1.1 bench with a monitor bound to the SRAM macro cells (FAIL design: sign-off counts each bind as reaching inside the design),,,,,,,,f2bdc42,sram_pin_rules.rst
sram_pin_rules_both,memory-enable rules at the SRAM pins beside every bench run on the RTL and the synthesized and final netlists (PASS: release 1.1 36 of 36; release 1.0 33 of 33; sign-off's final netlist of release 1.1 12 of 12; survivor 2 made by hand rejected),,,,,,,,3bf1c27,sram_pin_rules.rst
eco1_pin_rules_mutants,memory-enable rules at the SRAM pins on sign-off's mutated model of release 1.1 (survivor 2 caught in resets and exc_tc; survivors 6 9 17 21 and no mutant pass all 12 runs),,,,,,,,3bf1c27,sram_pin_rules.rst
eco1_mutants_no_patience,release 1.1 mutants without patience (OPEN: 25 of 30; same draw and proof limits),,,,,,,,7896172,eco1_mutant_proofs.rst
view_parasitics_compare,hand-off timing models against models from sign-off's SPEF of the same layout (first views up to 322 ps off; layout tool with the LEF's cuts and corner scales up to 53 ps; OpenROAD extraction 0.0 ps),,,,,,,,0192958,view_parasitics.rst
signoff_whole_9_release_1_0,whole sign-off of release 1.0 from a clean clone beside the locked limits (PASS; 31 passed; own checks 18 of 19: check-views 5.0 to 8.2 ps pessimistic beyond 5 ps),1.313,0.00,0.110,,0,2655915,54.7,7896172,signoff_full.rst
signoff_whole_9_release_1_1,whole sign-off of release 1.1 from a clean clone beside the locked limits (OPEN: mutants 83.3% alone; 31 passed; own checks 18 of 19: check-views as release 1.0),1.313,0.00,0.110,,0,2656275,54.7,7896172,signoff_full.rst
signoff_whole_10_release_1_0,whole sign-off of release 1.0 from a clean clone beside the locked limits (PASS; 31 passed; own checks 19 of 19; views 0.0 ps from sign-off's parasitics),1.313,0.00,0.110,,0,2655915,54.7,b7bc09c,signoff_full.rst
signoff_whole_10_release_1_1,whole sign-off of release 1.1 from a clean clone beside the locked limits (OPEN: mutants 83.3% alone; 31 passed; own checks 19 of 19; views 0.0 ps from sign-off's parasitics),1.313,0.00,0.110,,0,2656275,54.7,b7bc09c,signoff_full.rst
signoff_release_1_0_10,release sign-off of release 1.0 on the tenth whole run's build beside the locked limits (PASS; 31 passed; lock record and rebuilt judged),1.313,0.00,0.110,,0,2655915,54.7,b7bc09c,signoff_full.rst
release_1_rebuild_release_1_0,whole sign-off of release 1.0 rebuilt from 94101dc by make release-1 in a worktree beside the locked limits (PASS; 31 passed; own checks 19 of 19; views 0.0 ps),1.313,0.00,0.110,,0,2655915,54.7,3395256,signoff_full.rst
release_1_rebuild_release_1_1,whole sign-off of release 1.1 rebuilt from 94101dc by make release-1 in a worktree beside the locked limits (OPEN: mutants 83.3% alone; 31 passed; own checks 19 of 19; views 0.0 ps),1.313,0.00,0.110,,0,2656275,54.7,3395256,signoff_full.rst
signoff_record_2_0,whole sign-off of revision 2.0 with --record from a clean clone beside the locked limits (FAIL: rebuilt with the views of an earlier layout; mutants 83.3% open; 28 passed; own checks 20 of 20),0.450,0.00,0.118,,0,2682149,55.2,fb22e3e,signoff_full.rst
signoff_whole_2_0,whole sign-off of revision 2.0 from a clean clone beside the locked limits (OPEN: mutants 83.3% alone; 30 passed; own checks 20 of 20; views 0.0 ps),0.450,0.00,0.118,,0,2682149,55.2,248369a,signoff_full.rst
reset_tree_2_0,core reset tree of revision 2.0 on the final database (depth 7 to 8 cells against 5 to 23 in release 1.0; recovery +4.775 ns slow against +2.363; removal +0.530 ns fast against +0.402; spread 1.179 ns slow against 4.111),,,,,,,,fb22e3e,reset_tree.rst
spares_2_0,spare groups of revision 2.0 after repair (42 groups of 19 cells; farthest standard cell 235.5 um; largest tie fanout 8; 84 spare flops ungated; gated share 98.7%),,,,,,,,fb22e3e,spares.rst
mutants_2_0,mutants on revision 2.0's RTL (25 of 30 caught against 26; control 19 of 20; three attempts; pending),,,,,,,,a7a9dfa,mutants_2_0.rst
transition_limits,sign-off timing of revision 2.0 with the transition limits and the tree held to 150 ps (clean build; worst transition 1.208 ns against 1.25; clock-pin slew 74 ps),1.573,0.00,0.113,,,2696361,55.5,87f2df7,transition_limits.rst
egress_band,sign-off timing with the egress held in the south band for global placement (dropped; HPWL 3.62 against 2.92 m; worst path the contexts to the egress output register),1.205,0.00,0.094,,,,,7761375,transition_limits.rst
signoff_whole_2_1,whole sign-off of revision 2.0 and release 2.1 from a clean clone beside the locked limits (2.0 OPEN: mutants 83.3% alone; 30 passed; own checks 20 of 20; 2.1 PASS: 32 passed; own checks 22 of 22; 0 cells changed; 29 nets rerouted; views 0.0 ps),1.573,0.00,0.113,,0,2696361,55.5,4f3308f,signoff_full.rst
eco2_stack_exc,release 2.1's ECO on revision 2.0's final database (9 spare cells; 27 nets changed; 0 antenna violations; mutants 26 of 30),1.573,0.00,0.113,,0,2696361,55.5,4f3308f,eco2_stack_exc.rst
ir_drop_2_0,own IR figure of release 1.0 against revision 2.0 at 248369a (release 1.0's cluster of repair buffers at zero gives 0.55% VSS slow against 2.0's 0.56%),,,,,,,,248369a,ir_drop_2_0.rst
trial_7_14_place,revision 3.0 placed at 7.14 ns with ideal clocks (single-port read -0.223 ns as budgeted; m_axis_tready +0.188 ns),-0.223,,,,,,54.5,62c6b2c,trial_7_14.rst
trial_7_14_cts,revision 3.0 after the clock tree with the early macro clock (0.64 to 0.76 ns lead; estimated wires),0.219,0.00,0.065,,,,,c45cb42,trial_7_14.rst
route_even_gaps,revision 3.0 routed with revision 2.0's five even FIFO gaps (m_axis_tready -0.101 ns on extracted parasitics),-0.101,,0.094,,0,,,c45cb42,egress_gap.rst
place_egress_region,FIFO gap with the egress cone held in a region (dropped; HPWL 3.473 against 3.254 m),-1.370,,,,,,,f33c681,egress_gap.rst
route_wide_gap,revision 3.0 routed with one 170.4 um FIFO gap west of the m_axis pins (m_axis_tready +0.492 ns),0.324,0.00,0.101,,0,,,f33c681,egress_gap.rst
signoff_dev_3_0,sign-off of the routed layout of f33c681 (FAIL only on record and rebuilt; 29 passed; own checks 21 of 21),0.400,0.00,0.116,,0,2704193,55.7,f33c681,signoff_full.rst
signoff_whole_3_0,whole sign-off of revision 3.0 from a clean clone beside the locked limits (PASS; 31 passed; own checks 21 of 21; views 0.0 ps; spare reach 230.3 um),0.400,0.00,0.116,,0,2704193,55.7,658aafe,signoff_full.rst
release_2_rebuild,revision 2.0 and release 2.1 rebuilt from 4f3308f by make release-2 (2.0 OPEN on mutants 25 of 30; 2.1 PASS; own checks 20 and 22; DEFs equal),1.573,0.00,0.113,,0,2696361,55.5,62c6b2c,signoff_full.rst
release_1_rebuild,"releases 1.0 and 1.1 rebuilt from 94101dc by make release-1 (1.0 PASS; 1.1 sign-off killed out of memory and run again alone: OPEN on mutants 25 of 30; then make release-1 again without error: 1.0 PASS,  1.1 OPEN; own checks 19 and 19; DEFs equal)",1.313,0.00,0.110,,0,2655915,54.7,62c6b2c,signoff_full.rst
drc_extra_windows_3_0,"revision 3.0 kit's extra rules in 121 windows (spares,  reset trunks,  14 macro clock branches,  egress,  grid) on the GDS of the whole run (PASS: 0 markers)",,,,,0,,,658aafe,drc_extra_rules.rst
power_breakdown_3_0,revision 3.0 power by class at idle 25% and full load (25.782 mW standard cells at full load; make power-breakdown on the layout equal to make release-3),0.400,0.00,0.116,,0,2704193,55.7,47e03b7,power_breakdown_3_0.rst
recovery_trials_3_1,21 trials of the whole flow for revision 3.1 power (chosen: 22.987 mW at full load from 25.782),0.184,0.00,0.104,,0,,,c091e12,power_recovery.rst
signoff_record_3_1,record run of revision 3.1 (bench size placement routing power slack sdc exceptions; then power and goals for cell_power_mw),0.255,0.00,0.114,,0,,,c091e12,signoff_full.rst
signoff_whole_3_1_first,whole sign-off of revision 3.1 from a clean clone (FAIL on record: cell_power_mw not in runs/signoff.csv),0.255,0.00,0.114,,0,,,f00e2b5,signoff_full.rst
signoff_whole_3_1,whole sign-off of revision 3.1 from a clean clone beside the locked limits (PASS; 31 passed; own checks 22 of 22; spare reach 233.9 um; 22.99 mW standard cells at full load),0.255,0.00,0.114,,0,,,a969a9e,signoff_full.rst
release_rebuilds_3_1,make release-3 (3.0 PASS) make release-2 (2.0 FAIL on a stale mutant pending row; 2.1 PASS) make release-1 (1.0 PASS; 1.1 PASS); DEFs equal to earlier runs,,,,,,,,47e03b7,signoff_full.rst
drc_extra_windows_3_1,revision 3.1 kit extra rules in 122 windows (54 spare groups; 21 reset trunk windows; 14 macro clock branches; egress; grid of 32) on the checked GDS of the layout of c091e12 (PASS: 0 markers),,,,,0,,,c091e12,drc_extra_rules.rst
reset_repair_layouts_3_2,six whole flows for the core reset repair (first repair; output register causes; ready after the release; new bench cases; two clock-tree trials dropped),0.311,0.00,0.114,,0,805169,,f932d1c,reset_repair.rst
signoff_whole_3_2_first,whole sign-off of revision 3.2 from a clean clone (FAIL on record: excepted_endpoints 17060 against 17126; own checks 26 of 26),0.311,0.00,0.114,,0,805169,,b7e2c2b,signoff_full.rst
signoff_whole_3_2,whole sign-off of revision 3.2 from a clean clone beside the locked limits (PASS; 31 passed; own checks 26 of 26; 23.30 mW standard cells at full load open),0.311,0.00,0.114,,0,805169,,e287249,signoff_full.rst
signoff_release_3_2,release run of revision 3.2 on the build of the whole run (PASS; 31 passed),0.311,0.00,0.114,,0,805169,,e287249,signoff_full.rst
release_rebuild_3_1,make release-3-1 with revision 3.2 at the head (3.1 PASS; 31 passed; own checks 22 of 22; DEF equal to its whole run),0.255,0.00,0.114,,0,802959,,1724817,signoff_full.rst
layout_3_3_first,final layout of revision 3.3 on revision 3.2's bench activity (electrical pass; 22.80 mW standard cells at full load),0.263,0.00,0.099,,,,,f1644ec,register_reset_repair.rst
layout_3_3_new_activity,final layout with the new bench activity (electrical FAIL: 4 pins over 1.07 ns at the slow corner),0.169,0.00,0.096,,,,,8823173,register_reset_repair.rst
layout_3_3_second_round,final layout with a second ECO repair round (slack electrical clocks power pass),0.169,0.00,0.096,,,802908,,6220607,register_reset_repair.rst
signoff_record_3_3,--record run of the development build (PASS; 30 passed; own checks 30 of 30),0.169,0.00,0.096,,0,802908,,baaf9e7,register_reset_repair.rst
signoff_whole_3_3,whole sign-off of revision 3.3 from a clean clone beside the locked limits (PASS; 31 passed; own checks 30 of 30; DEF equal to the development build),0.169,0.00,0.096,,0,802908,,f5feade,signoff_full.rst
signoff_release_3_3,release run of revision 3.3 on the build of the whole run (PASS; 31 passed),0.169,0.00,0.096,,0,802908,,f5feade,signoff_full.rst
drc_extra_windows_3_3,kit's extra DRC rules in 122 windows on revision 3.3's layout (PASS; 0 markers outside the SRAM macros; 60 minutes on 8 jobs),,,,,0,,,53e45bc,drc_extra_rules.rst
release_rebuild_3_2,make release-3-2 with revision 3.3 at the head (3.2 PASS; 31 passed; own checks 26 of 26; DEF equal to its whole run),0.311,0.00,0.114,,0,805169,,53e45bc,signoff_full.rst
clock_transition_f5feade,clock-tree check with the clock transition part on the rebuilt layout of f5feade (FAIL; 6 pins over 0.35 ns slow; 0.525 worst; 1 fast; DEF 2a81ea82... equal),0.169,0.00,0.096,,0,802908,,1a287be,clock_transition.rst
clock_repeaters_tree,repeaters in the clock stage only (trial; 5 pins over; 0.482 ns worst slow),,,,,,,,74d89ad,clock_transition.rst
clock_repeaters_groute,repeaters in the clock stage and on global routes (trial; 0.317 ns worst slow; four repeaters in a row; registers 0.8 ns late),,,,,,,,74d89ad,clock_transition.rst
clock_repeaters_eco,repeaters in the clock stage and the ECO stage (trial; 0.244 ns worst slow; full load 23.506 mW over 23.2; sign-off FAIL on goals and views),0.317,0.00,0.106,,0,804690,,74d89ad,clock_transition.rst
clock_repeaters_root_buffers,the same with root buffers from 0.05 ns late (trial; 0.320 ns worst slow; full load 23.273 mW over 23.2),,,,,,,,74d89ad,clock_transition.rst
fifo_row_trunk_tap,FIFO row clock with the row buffer tapped two levels above its capture branch (trial; 0.214 ns worst slow; full load 23.156 mW; sign-off cell power 19.577 over 19.534),0.318,0.00,0.105,,0,,,,clock_transition.rst
fifo_row_trunk_tap_drivers,the same with branch drivers given back their size (trial; hand-off insertion +0.125 ns slow over 0.1; 0.296 ns worst),0.303,0.00,0.111,,0,,,,clock_transition.rst
fifo_row_capture_branch,FIFO row clock on its capture branch with the drivers given back their size (trial; 0.213 ns worst slow; full load 23.170 mW; sign-off cell power 19.563 over 19.534),0.372,0.00,0.099,,0,,,,clock_transition.rst
fifo_row_small_macro_buffers,the same with the smallest single-port macro clock buffer within 0.03 ns of the nearest lead (0.214 ns worst slow; full load 22.937 mW; sign-off cell power 19.349),0.279,0.00,0.101,,0,799621,,0312153,clock_transition.rst
signoff_whole_3_3_second_layout,whole sign-off of revision 3.3's second layout from a clean clone beside the locked limits (PASS; 31 passed; own checks 31 of 31; DEF 93fbd1b4... equal to the development build),0.279,0.00,0.101,,0,799621,,c9f5a70,signoff_full.rst
signoff_whole_3_3_head,whole sign-off of the head with the renewed record and goal from a clean clone beside the locked limits (PASS; 31 passed; own checks 31 of 31; release run PASS; DEF 93fbd1b4... equal),0.279,0.00,0.101,,0,799621,,00dbbdb,signoff_full.rst
