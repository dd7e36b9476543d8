set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set scan_enable [[$block findBTerm scan_en] getNet]

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    $iterm getNet
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_flop {master} {
    expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}
}

# clock port that reaches a clock pin through gates and buffers
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set net NULL
        foreach pin {CLK A} {
            if {[net_of $inst $pin] ni {"" NULL}} {
                set net [net_of $inst $pin]
                break
            }
        }
    }
    return ""
}

# clock gates between the clock port and a clock pin
proc gate_depth {net} {
    set depth 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            incr depth
        }
        set net NULL
        foreach pin {CLK A} {
            if {[net_of $inst $pin] ni {"" NULL}} {
                set net [net_of $inst $pin]
                break
            }
        }
    }
    return $depth
}

proc deep {member} {
    expr {[gate_depth [net_of [lindex $member 0] CLK]] > 1}
}

if {$scan_step eq "swap"} {
    set swapped 0
    set flops {}
    foreach inst [$block getInsts] {
        if {[is_flop [$inst getMaster]] && [$inst getMaster] ne $scan_master} {
            lappend flops $inst
        }
    }
    foreach inst $flops {
        set name [$inst getName]
        set location [$inst getLocation]
        set orientation [$inst getOrient]
        set status [$inst getPlacementStatus]
        set nets {}
        foreach pin {D Q Q_N CLK RESET_B} {
            dict set nets $pin [net_of $inst $pin]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        $scan_flop setOrient $orientation
        $scan_flop setLocation {*}$location
        if {$status ne "NONE"} {
            $scan_flop setPlacementStatus $status
        }
        if {[dict get $nets Q] in {"" NULL}} {
            dict set nets Q [odb::dbNet_create $block ${name}_scan_q]
        }
        foreach pin {D Q CLK RESET_B} {
            if {[dict get $nets $pin] ni {"" NULL}} {
                [$scan_flop findITerm $pin] connect [dict get $nets $pin]
            }
        }
        # the flop holds its value in shift until the chains are stitched
        [$scan_flop findITerm SCD] connect [dict get $nets Q]
        [$scan_flop findITerm SCE] connect $scan_enable
        if {[dict get $nets Q_N] ni {"" NULL}} {
            set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] ${name}_scan_qn]
            [$inverter findITerm A] connect [dict get $nets Q]
            [$inverter findITerm Y] connect [dict get $nets Q_N]
        }
        incr swapped
    }

    # Gates inferred by synthesis have their test enable tied off, which would stop the clock in shift.
    set opened 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        set test_enable [$inst findITerm SCE]
        set net [$test_enable getNet]
        if {$net eq $scan_enable} continue
        set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
        if {$net ne "NULL" && ($driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]])} continue
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr opened
    }
    puts "scan: $swapped flops swapped to [$scan_master getName], $opened inferred clock gates opened by scan_en"
}

if {$scan_step eq "stitch"} {
    set chain_count 8
    set band_count [expr {2 * $chain_count}]
    set core [$block getCoreArea]
    set band_pitch [expr {([$core yMax] - [$core yMin]) / $band_count}]

    set domains {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $scan_master} continue
        lassign [$inst getLocation] x y
        set band [expr {($y - [$core yMin]) / $band_pitch}]
        set key [expr {$band % 2 ? -$x : $x}]
        dict lappend domains [clock_source [net_of $inst CLK]] [list $band $key $inst]
    }

    # smaller domains first, so that each crosses into the next once
    set order {}
    foreach domain [lsort -command {apply {{a b} {
        expr {[llength [dict get $::domains $a]] - [llength [dict get $::domains $b]]}
    }}} [dict keys $domains]] {
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $domain]]] {
            lappend order [list [lindex $entry 2] $domain]
        }
    }

    # a first synchronizer stage feeds one flop and nothing else, and must not drive a scan output
    proc single_stage {inst} {
        set readers 0
        set flop_reader 0
        foreach iterm [[net_of $inst Q] getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
            incr readers
            if {[[$iterm getMTerm] getName] eq "D" && [is_flop [[$iterm getInst] getMaster]]} {
                set flop_reader 1
            }
        }
        expr {$readers == 1 && $flop_reader && [llength [[net_of $inst Q] getBTerms]] == 0}
    }

    set tie_high [$db findMaster sg13g2_tiehi]
    set latch_master [$db findMaster sg13g2_dllrq_1]
    set total [llength $order]
    set start 0
    set report [open $build_dir/scan_chains.txt w]
    set latches 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
        set members [lrange $order $start [expr {$start + $length - 1}]]
        incr start $length
        set last [expr {[llength $members] - 1}]
        # The scan ports' budgets count from the mean clock arrival, and a flop behind two gates sits late in the
        # tree, so neither end of a chain is taken from such a flop.
        for {set front 0} {$front < $last && [deep [lindex $members $front]]} {incr front} {}
        if {$front != 0} {
            set moved [lindex $members $front]
            set members [linsert [lreplace $members $front $front] 0 $moved]
        }
        for {set back $last} {$back > 0 && ([single_stage [lindex $members $back 0]] || [deep [lindex $members $back]])} {incr back -1} {}
        if {$back != $last} {
            set moved [lindex $members $back]
            set members [linsert [lreplace $members $back $back] end $moved]
        }

        set input [$block findBTerm "scan_in\[$chain\]"]
        set previous [$input getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $input connect $previous
        }
        set previous_domain [lindex $members 0 1]
        set previous_flop NULL
        puts -nonewline $report "chain $chain"
        foreach member $members {
            lassign $member inst domain
            if {$domain ne $previous_domain && $previous_flop ne "NULL"} {
                # a lockup latch on the launching clock holds the bit for the half period that the other clock may lag
                set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$latches]
                set tie [odb::dbInst_create $block $tie_high scan_lockup_tie_${chain}_$latches]
                set tie_net [odb::dbNet_create $block scan_lockup_high_${chain}_$latches]
                set latch_net [odb::dbNet_create $block scan_lockup_q_${chain}_$latches]
                foreach cell [list $latch $tie] {
                    $cell setLocation {*}[$previous_flop getLocation]
                    $cell setPlacementStatus PLACED
                }
                [$tie findITerm L_HI] connect $tie_net
                [$latch findITerm RESET_B] connect $tie_net
                [$latch findITerm D] connect $previous
                [$latch findITerm GATE_N] connect [net_of $previous_flop CLK]
                [$latch findITerm Q] connect $latch_net
                set previous $latch_net
                puts -nonewline $report " [$latch getName]"
                incr latches
            }
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous
            set previous [net_of $inst Q]
            set previous_domain $domain
            set previous_flop $inst
            puts -nonewline $report " [$inst getName]"
        }
        puts $report ""

        # the chain's last flop replaces the tie that drove the scan output
        set output [$block findBTerm "scan_out\[$chain\]"]
        set tied [$output getNet]
        $output disconnect
        $output connect $previous
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
            set driver [driver_of $tied]
            if {[llength [$tied getITerms]] == 1 && $driver ne "NULL"} {
                odb::dbInst_destroy [$driver getInst]
            }
            if {[llength [$tied getITerms]] == 0} {
                odb::dbNet_destroy $tied
            }
        }
    }
    close $report
    puts "scan: $total flops in $chain_count chains, $latches lockup latches"
}
