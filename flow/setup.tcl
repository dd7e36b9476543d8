set design $::env(DESIGN)
set build_dir $::env(LAYOUT_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set from [expr {[info exists ::env(FROM)] ? $::env(FROM) : ""}]

# libraries
if {$from eq ""} {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
} else {
    read_db $build_dir/$from.odb
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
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
