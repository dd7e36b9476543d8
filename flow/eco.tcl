source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# parasitics
# The platform's RC settings give every via a tenth of the technology LEF's resistance, which suits estimates
# before routing. Routed nets are extracted with the LEF's own cut resistances, as sign-off extracts them: with the
# platform's, the clk tree came out 0.08 ns faster than at sign-off, and the clock balance chose wrongly.
proc extract_routed {} {
    set lef [open $::platform/lef/sg13g2_tech.lef]
    set layer ""
    set cut 0
    set ::cut_resistance {}
    while {[gets $lef line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            lappend ::cut_resistance $layer $ohms
            set cut 0
        }
    }
    close $lef
    puts "eco: cut resistances $::cut_resistance"
    extract_parasitics -for_timing -ext_model_file $::platform/IHP_rcx_patterns.rules
}

extract_routed

proc violations {} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    puts [format "eco: setup %.3f ns, hold %.3f ns, %d electrical violations" [expr {$setup * 1e9}] [expr {$hold * 1e9}] $electrical]
}

violations

# clock tree balance
# The buffer chain at the root of s_axil_aclk was sized on placement estimates, and the routed clk tree comes out
# faster than those said. With the routed parasitics of both corners, buffers leave the chain, or join it, until
# the two trees' mean arrivals are closest at the worse of the two corners.
proc tree_gaps {} {
    set gaps {}
    foreach corner $::corners {
        dict set gaps $corner [expr {[mean_clock_arrival s_axil_aclk $corner] - [mean_clock_arrival clk $corner]}]
    }
    return $gaps
}

proc balance_chain {} {
    set chain {}
    set net [[$::block findBTerm s_axil_aclk] getNet]
    while {1} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {[string match clock_balance* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "NULL"} break
        lappend chain $next
        set net [[$next findITerm X] getNet]
    }
    return $chain
}

proc arrival_at {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {[regexp {\(s_axil_aclk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    error "no arrival of s_axil_aclk at $pin"
}

set gaps [tree_gaps]
set chain [balance_chain]
if {[llength $chain] == 0} {
    error "no balance chain at the root of s_axil_aclk"
}
set stage_delay {}
foreach corner $corners {
    set total [expr {[arrival_at [[lindex $chain end] getName]/X $corner] - [arrival_at s_axil_aclk $corner]}]
    dict set stage_delay $corner [expr {$total / [llength $chain]}]
    puts [format "eco: %s, s_axil_aclk registers %+.3f ns against clk, %d chain buffers of %.3f ns" \
        $corner [dict get $gaps $corner] [llength $chain] [dict get $stage_delay $corner]]
}
set best_change 0
set best_error 1e9
for {set change [expr {1 - [llength $chain]}]} {$change <= 10} {incr change} {
    set error 0.0
    foreach corner $corners {
        set error [expr {max($error, abs([dict get $gaps $corner] + $change * [dict get $stage_delay $corner]))}]
    }
    if {$error < $best_error - 1e-6} {
        set best_error $error
        set best_change $change
    }
}
puts [format "eco: balance chain changes by %+d buffers, worst corner expected at %.3f ns" $best_change $best_error]

if {$best_change != 0} {
    remove_fillers
    global_route -start_incremental
    set touched {}
    if {$best_change < 0} {
        # the buffers nearest the port leave first, and the port net takes their loads
        set port_net [[$block findBTerm s_axil_aclk] getNet]
        foreach buffer [lrange $chain 0 [expr {-$best_change - 1}]] {
            set output [[$buffer findITerm X] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm getInst] ne $buffer} {
                    $iterm disconnect
                    $iterm connect $port_net
                }
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
        }
        dict set touched [$port_net getName] $port_net
    } else {
        set port [$block findBTerm s_axil_aclk]
        set first [lindex $chain 0]
        for {set i 0} {$i < $best_change} {incr i} {
            insert_buffer -net [[$port getNet] getName] -buffer_cell [[$first getMaster] getName] \
                -location [list [expr {[lindex [$first getLocation] 0] / double($dbu)}] [expr {[lindex [$first getLocation] 1] / double($dbu)}]] \
                -buffer_name clock_balance_eco -net_name clock_balance_eco_net
        }
        detailed_placement
        foreach inst [balance_chain] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build_dir/eco_balance_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -droute_time_limit 3600
    extract_routed
    dict for {corner gap} [tree_gaps] {
        puts [format "eco: %s, s_axil_aclk registers %+.3f ns against clk after the balance" $corner $gap]
    }
    violations
}

# Each round repairs on the wires of the last one. The nets that a round routes anew are judged only after it, and
# on the first layout of revision 3.3 two of them, with their new buffers, broke the slew limit at the slow corner,
# so a second round repairs what the first one's routing left.
foreach round {1 2} {
    # Cells that the repair leaves as they are stay locked, so only new and resized cells move.
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental
    # Sign-off's slow corner takes 1.12 times the nominal capacitance of the rules, so the repair runs with that margin
    # even where every pin passes at nominal.
    # Sizing recovery on the routed wires first, with the same margin as after global routing; the repairs after it
    # mend what it or the extraction leaves.
    if {$round == 1} {
        repair_timing -recover_power 100 -setup_margin 0.15
    }
    repair_design -cap_margin 12 -slew_margin 12
    repair_timing -setup -setup_margin 0.0
    repair_timing -hold -hold_margin 0.05

    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } elseif {![[$inst getMaster] isBlock]} {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # wires of every net whose pins changed or moved are routed anew
    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: round $round, [llength $changed] cells changed, [dict size $touched] nets rerouted"
    global_route -end_incremental

    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -droute_time_limit 3600
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    extract_routed
    violations
}

save_stage 8_eco
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
