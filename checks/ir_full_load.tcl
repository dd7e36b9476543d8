set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners [dict create slow {slow_1p08V_125C 1.08} typ {typ_1p20V_25C 1.20}]
lassign [dict get $corners $::env(CORNER)] library_corner supply
set scale 1.25

read_db $::env(ROUTED_DB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$library_corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$library_corner.lib
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts "corner $library_corner, [file normalize $::env(ROUTED_DB)], parasitics [file normalize $::env(SPEF)]"

read_vcd -scope marabou_lse_tb/dut $::env(ACTIVITY)
puts "activity [file normalize $::env(ACTIVITY)]"
report_activity_annotation
report_power -digits 5

# supply taps
# Each tap must lie on a TopMetal2 wire of its net, because the analysis moves a source that misses the grid to
# the nearest node without a word.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set file [open $::env(SOURCES)]
set text [read $file]
close $file
file mkdir $::env(IR_DIR)
foreach net_name {VDD VSS} {
    set taps {}
    if {[regexp -line "^sources\\.$net_name = \\\[(.*)\\\]\$" $text -> list]} {
        set taps [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $list]
    }
    if {$taps eq ""} {
        puts "FAIL $net_name: no taps in $::env(SOURCES)"
        exit 1
    }
    set voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set sources [open $::env(IR_DIR)/$net_name.vsrc w]
    foreach {match layer x y} $taps {
        set on_strap 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
                if {[$wire xMin] <= $x * $dbu && $x * $dbu <= [$wire xMax] && [$wire yMin] <= $y * $dbu && $y * $dbu <= [$wire yMax]} {
                    set on_strap 1
                }
            }
        }
        if {$layer ne "TopMetal2" || !$on_strap} {
            puts "FAIL $net_name: tap $match is not on a TopMetal2 wire of the net"
            exit 1
        }
        puts $sources "$x, $y, 6.0, $voltage"
    }
    close $sources
    puts "taps $net_name [expr {[llength $taps] / 4}]"
}

# drop at the window's power
puts "power scale 1.00"
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -vsrc $::env(IR_DIR)/$net_name.vsrc -voltage_file $::env(IR_DIR)/${net_name}_1.00.csv
}

# drop at 1.25 times that power, every instance scaled alike
set scene [sta::cmd_scene]
foreach cell [get_cells *] {
    set power [lindex [sta::instance_power $cell $scene] 3]
    if {$power > 0} {
        set_pdnsim_inst_power -inst [get_full_name $cell] -power [expr {$scale * $power}]
    }
}
puts "power scale [format %.2f $scale]"
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -vsrc $::env(IR_DIR)/$net_name.vsrc -voltage_file $::env(IR_DIR)/${net_name}_$scale.csv
}
