set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_db $::env(ROUTED_DB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

read_vcd -scope marabou_lse_tb/dut $::env(ACTIVITY)
puts "activity [file normalize $::env(ACTIVITY)]"
report_activity_annotation
report_power -digits 5
