set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set corners [dict create slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $corners $corner] cell_corner macro_corner

read_db $::env(ROUTED_DB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts "corner $corner, [file normalize $::env(ROUTED_DB)], parasitics [file normalize $::env(SPEF)]"

# macro pins by direction
set macros [get_cells -filter "ref_name =~ RM_IHPSG13*"]
if {[llength $macros] != 14} {
    puts "FAIL [llength $macros] SRAM macros found, 14 expected"
    exit 1
}
set outputs {}
set inputs {}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro] {
        set name [get_property $pin lib_pin_name]
        if {[string match *CLK $name] || [string match *DLY $name]} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            lappend outputs $pin
        } else {
            lappend inputs $pin
        }
    }
}

# read capture: setup from the data outputs, by kind of macro
foreach {kind pattern} {incoming-label *u_lookup.g_bank* tunnel *u_action.g_bank* fifo *u_frame_fifo.*} {
    set group [lsearch -all -inline -glob [lmap pin $outputs {get_full_name $pin}] $pattern]
    set paths [find_timing_paths -from [get_pins $group] -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts "FAIL no timed path from the $kind SRAM outputs"
        exit 1
    }
    set worst [lindex $paths 0]
    puts [format "read capture setup, %s: worst slack %.3f ns, %s to %s" $kind [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
report_checks -from $outputs -path_delay max -format full_clock_expanded -digits 3

# input hold at the macro pins
set hold [find_timing_paths -to $inputs -path_delay min -group_path_count 1 -sort_by_slack]
if {[llength $hold] == 0} {
    puts "FAIL no timed path to the SRAM inputs"
    exit 1
}
set worst [lindex $hold 0]
puts [format "input hold: worst slack %.3f ns, at %s" [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
report_checks -to $inputs -path_delay min -digits 3

# cells that repair added for hold
set delay_cells [llength [get_cells -filter "ref_name =~ sg13g2_dlygate*"]]
set hold_buffers [llength [get_cells hold*]]
puts "hold cells: $delay_cells delay cells, $hold_buffers cells named by hold repair"
