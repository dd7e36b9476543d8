set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

# clear-to-output arcs in the timing graph, set before it is built
set sta_preset_clear_arcs_enabled 1
read_db $::env(ROUTED_DB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts "corner $corner, parasitics [file normalize $::env(SPEF)]"
if {[info exists ::env(EXTRA_TCL)] && $::env(EXTRA_TCL) ne ""} {
    source $::env(EXTRA_TCL)
}

# The core reset is asserted by a flop on clk, so a register that survives a core reset alone and reads a register
# that the reset clears sees the change one clock edge later. Timing normally stops at a clear pin: the
# clear-to-output arcs are enabled above, and every path from that flop through a clear pin must then meet setup
# and hold like a data path at the data pins of the registers on the port and register-interface resets,
# at the enables of the clock gates that clock them, and at the enables of the table macros, whose contents a core
# reset keeps. Other registers outside the core reset have no reset, and each is written before it is read, and the
# frame FIFO holds nothing after a core reset, so their endpoints are reported and not judged.
set block [ord::get_db_block]

proc flop_named {block pattern} {
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    return NULL
}

# cells cleared through the test-mode mux and the buffers behind a reset flop
proc cleared_by {flop} {
    set cleared [dict create]
    set pending [list [[$flop findITerm Q] getNet]]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_mux2_* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
                # the database keeps the netlist's escapes, which timing names drop
                dict set cleared [string map {\\ ""} [$inst getName]] $inst
            }
        }
    }
    return $cleared
}

# the clock gate behind a register's clock pin, through clock buffers and inverters
proc gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
            return [string map {\\ ""} [$driver getName]]
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# The register interface reset is asserted the same way, by a flop on s_axil_aclk, and every register and clock-gate
# enable outside it is judged. With s_axil_aresetn low for at least two register cycles, the core's view of the stage
# stop masks the handshake at the clk edge that launches the stage clear and at the two after it, so it is
# held as a constant, as the core stop is for the core reset.
set reset_source [expr {[info exists ::env(RESET_SOURCE)] ? $::env(RESET_SOURCE) : "core"}]
set reset_flops {core u_reset_core_delay register u_reset_axil_delay}
if {![dict exists $reset_flops $reset_source]} {
    puts "FAIL unknown reset $reset_source"
    exit 1
}
set synchronizer [dict get $reset_flops $reset_source]
set flop [flop_named $block $synchronizer.stage2*]
if {$flop eq "NULL"} {
    puts "FAIL no $reset_source reset flop $synchronizer.stage2"
    exit 1
}
set in_reset [cleared_by $flop]
if {[dict size $in_reset] == 0} {
    puts "FAIL no clear pin on the $reset_source reset net"
    exit 1
}

set judged_pins [dict create]
set survivor_resets [expr {$reset_source eq "core" ? {u_reset_port u_reset_axil_delay} : {}}]
foreach synchronizer $survivor_resets {
    set source [flop_named $block $synchronizer.stage2*]
    if {$source eq "NULL"} {
        puts "FAIL no second stage of $synchronizer"
        exit 1
    }
    set survivors [cleared_by $source]
    if {[dict size $survivors] == 0} {
        puts "FAIL nothing cleared by $synchronizer"
        exit 1
    }
    dict for {name inst} $survivors {
        dict set judged_pins $name/D register
        set gate [gate_of $inst]
        if {$gate ne ""} {
            dict set judged_pins $gate/GATE "clock gate"
        }
    }
}
foreach macro [get_cells -quiet {u_lookup.g_bank*.u_bank.u_sram.u_macro u_action.g_bank*.u_bank.u_sram.u_macro}] {
    foreach pin [get_pins -quiet -of_objects $macro -filter "direction == input"] {
        set name [string map {\\ ""} [get_full_name $pin]]
        if {[regexp {/[AB]_(BIST_)?(MEN|WEN|REN|EN)$} $name]} {
            dict set judged_pins $name "table macro enable"
        }
    }
}
puts [format "%s reset: %d cells cleared, %s pins judged" $reset_source [dict size $in_reset] \
    [expr {$reset_source eq "core" ? [dict size $judged_pins] : "all other"}]]

# From the fourth edge after rst_n falls the core stop and the port stages' and register stage's view of it hold
# these values until the release begins, and they mask what those stages read from the core. Held as constants,
# they take the masked paths out of the graph, so what remains is read whatever the core's registers do.
set masks [expr {$reset_source eq "core" ? {u_reset_core.stage2* 0 u_ingress.core_running* 0 u_ingress.core_released* 0
        u_egress.core_running* 0 u_egress.core_released* 0 u_regs.u_axil_stage.core_stopped* 1} :
    {u_reset_handshake_core.stage2* 0}}]
foreach {pattern value} $masks {
    set pins [get_pins -quiet $pattern/Q]
    if {[llength $pins] != 1} {
        puts "FAIL [llength $pins] flops match $pattern"
        exit 1
    }
    set_case_analysis $value $pins
}

set root [get_pins [$flop getName]/CLK]
set status 0
foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -from $root -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
    set judged 0
    set failing {}
    set worst Inf
    set worst_end ""
    set others 0
    set others_worst Inf
    foreach path $paths {
        set pin [string map {\\ ""} [get_full_name [get_property $path endpoint]]]
        set instance [join [lrange [split $pin /] 0 end-1] /]
        if {[string match */RESET_B $pin] || [dict exists $in_reset $instance] || [string match scan_out* $pin]} continue
        set slack [get_property $path slack]
        if {$reset_source eq "core" && ![dict exists $judged_pins $pin]} {
            incr others
            set others_worst [expr {min($others_worst, $slack)}]
            continue
        }
        incr judged
        if {$slack < 0.0} {
            lappend failing [format "%.3f %s (%s)" $slack $pin [expr {[dict exists $judged_pins $pin] ? [dict get $judged_pins $pin] : "register"}]]
        }
        if {$slack < $worst} {
            set worst $slack
            set worst_end $pin
        }
    }
    if {$judged == 0} {
        puts "FAIL $delay: no path from the $reset_source reset flop through a clear pin to a judged pin"
        set status 1
        continue
    }
    set verdict [expr {$worst >= 0.0 ? "PASS" : "FAIL"}]
    if {$worst < 0.0} {
        set status 1
    }
    puts [format "%s %s: %d judged endpoints, worst slack %.3f ns at %s, %d failing" $verdict $delay $judged $worst $worst_end [llength $failing]]
    if {$reset_source eq "core"} {
        puts [format "note %s: %d other endpoints outside the core reset, not judged, worst slack %.3f ns" $delay $others $others_worst]
    }
    foreach line [lsort -real -index 0 $failing] {
        puts "  $delay $line"
    }
}
exit $status
