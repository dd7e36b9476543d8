set design $::env(DESIGN)
set build_dir $::env(LAYOUT_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set from [expr {[info exists ::env(FROM)] ? $::env(FROM) : ""}]

# libraries
# The platform's technology LEF is the one that sign-off reads, and its via rules differ from the kit's copy.
if {$from eq ""} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        if {[file exists $platform/lef/$macro.lef]} {
            read_lef $platform/lef/$macro.lef
        } else {
            read_lef $kit/sg13g2_sram/lef/$macro.lef
        }
    }
} else {
    read_db $build_dir/$from.odb
}
# corners
# Repair from the clock tree on sees both corners in one session. The SRAM views have no fast corner at -40 C,
# so the -55 C view stands in for it.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set cell_corner [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
set macro_corner [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$scene $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib
    foreach macro $macros {
        read_liberty {*}$scene $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corner $corner].lib
    }
}

if {$from eq ""} {
    read_verilog $::env(NETLIST)
    link_design $design
}

# parasitics and layers
source $platform/setRC.tcl
set signal_layers Metal1-Metal5
if {$from ne ""} {
    set_routing_layers -signal $signal_layers -clock $signal_layers
}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbp_1 sg13g2_dfrbpq_* sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_2}

read_sdc $::env(SDC_FILE)

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

# power of the bench's full-load test
# The layout tool's own settings live in the hook file that the make include names (tools/). They have global
# placement, the clock tree and every repair price the power of the bench's full-load run on the RTL, so that nets
# which switch often are kept short and their drivers small. Alone, on revision 3.0's flow, that took
# standard-cell power at full load from 25.78 to 24.74 mW (runs/power_recovery.rst).
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}
