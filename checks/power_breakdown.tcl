# Power of every cell of a routed layout on one load's activity, for the breakdown by class (power_breakdown.py).
# The session is that of power.tcl: typical corner, the parasitics that sign-off extracts, the bench's activity
# window at the constraints' period. It writes two reports in json: every cell (ACTIVITY's load), and the flops
# again with their data, scan, reset inputs and outputs held still, which leaves the internal power of their clock
# pins and their leakage.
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

set cells [get_cells -filter "ref_name !~ sg13g2_fill*"]
puts "cells reported [llength $cells]"
report_power -digits 5
report_power -instances $cells -digits 9 -format json > $::env(OUT_PREFIX)_cells.json

set flops [get_cells -filter "is_sequential == true && ref_name =~ sg13g2_*"]
set held {}
foreach flop $flops {
    foreach pin [get_pins -of_objects $flop] {
        if {[get_property $pin lib_pin_name] ni {CLK GATE_N}} {
            lappend held $pin
        }
    }
}
if {[llength $flops] == 0 || [llength $held] < 2 * [llength $flops]} {
    error "flops or their pins not found ([llength $flops] flops, [llength $held] pins)"
}
puts "flops [llength $flops], pins held still [llength $held]"
set_power_activity -pins $held -activity 0 -duty 0
report_power -instances $flops -digits 9 -format json > $::env(OUT_PREFIX)_flop_clock.json
