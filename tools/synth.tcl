set top $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(THREADS)

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# scan flops are swapped in after the floorplan
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}

# registers keep their names for the rtl and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the kit marks its only gate with a test enable dont_use
unset_dont_use sg13g2_slgcp_1
set_clock_gating -cells sg13g2_slgcp_1

read_rtl -top $top -parameter HEADER_CONTEXTS=$::env(HEADER_CONTEXTS) {*}$::env(RTL_FILES)
link_design $top

# Before synthesis the only gate cells are those inside lse_clock_gate, and dont_touch keeps them all, even one
# whose enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
