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

set block [ord::get_db_block]

# core reset net, behind the second stage of u_reset_core_delay
set stage2 NULL
foreach inst [$block getInsts] {
    if {[string match u_reset_core_delay.stage2* [$inst getName]]} {
        set stage2 $inst
    }
}
if {$stage2 eq "NULL"} {
    puts "FAIL no u_reset_core_delay second stage"
    exit 1
}
# The root is the non-flop cell behind the second stage, through any buffers that repair put on its output, with
# the most loads.
set root NULL
set most -1
set nets [list [[$stage2 findITerm Q] getNet]]
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master findMTerm CLK] ne "NULL"} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            if {[string match sg13g2_buf_* [$master getName]]} {
                lappend nets [$output getNet]
            } elseif {[llength [[$output getNet] getITerms]] > $most} {
                set most [llength [[$output getNet] getITerms]]
                set root $inst
                set root_net [$output getNet]
            }
        }
    }
}
if {$root eq "NULL"} {
    puts "FAIL no core reset root behind [$stage2 getName]"
    exit 1
}

# loads and depth through buffers, the synchronizer's output cell counting as the first
set depths {}
set pending [list [list $root_net 1]]
while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net depth
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend pending [list [[$inst findITerm X] getNet] [expr {$depth + 1}]]
        } else {
            lappend depths $depth
        }
    }
}
puts [format "core reset: %d loads, depth %d to %d cells, from %s" [llength $depths] \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] [$root getName]]

# recovery and removal through the core reset net
set through [get_nets [$root_net getName]]
foreach {kind check} {max recovery min removal} {
    set paths [find_timing_paths -path_delay $kind -through $through -group_path_count 100000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
    set arrivals {}
    set worst Inf
    foreach path $paths {
        set pin [get_full_name [get_property $path endpoint]]
        if {![string match */RESET_B $pin]} continue
        lappend arrivals [get_property $path arrival]
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    if {[llength $arrivals] == 0} {
        puts "FAIL no $check check through [$root_net getName]"
        exit 1
    }
    puts [format "core reset $check: %d reset pins, worst slack %.3f ns, arrival %.3f to %.3f ns (spread %.3f ns)" \
        [llength $arrivals] $worst [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
}
