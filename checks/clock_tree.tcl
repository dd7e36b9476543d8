set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corners [dict create slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} \
    fast {fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $corners $corner] cell_corner macro_corner
set limit 0.15

read_db $::env(ROUTED_DB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set spef [file normalize $::env(SPEF)]
if {[file type $spef] eq "link"} {
    set spef [file readlink $spef]
}
puts "corner $corner, mode $mode, [file normalize $::env(ROUTED_DB)], parasitics $spef"
set failures 0
set label [expr {$mode eq "func" ? $corner : "$mode $corner"}]

# The insertion, hand-off and leaf parts are judged in the functional mode at the slow and fast corners, where the
# integration notes give the chip its insertion delays. The typical corner and the scan shift mode are run for the
# clock transition part alone.
set insertion_parts [expr {$mode eq "func" && $corner in {slow fast}}]
if {!$insertion_parts} {
    puts "insertion, hand-off and leaf parts not judged in mode $mode at the $corner corner: clock transition only"
}
if {$insertion_parts} {
    report_clock_skew

    # mean insertion delay of each tree over its flop and latch clock pins
    set means {}
    set macro_pins {}
    set arrivals {}
    foreach clock {clk s_axil_aclk} {
        set sum 0.0
        set count 0
        set low 1e9
        set high -1e9
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend macro_pins $pin
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival]} {
                puts "FAIL no arrival at [get_full_name $pin]"
                exit 1
            }
            dict set arrivals [get_full_name $pin] $arrival
            set sum [expr {$sum + $arrival}]
            set low [expr {min($low, $arrival)}]
            set high [expr {max($high, $arrival)}]
            incr count
        }
        if {$count == 0} {
            puts "FAIL no registers on $clock"
            exit 1
        }
        dict set means $clock [expr {$sum / $count}]
        puts [format "%-12s mean insertion delay %.3f ns over %d registers (%.3f to %.3f ns)" $clock [dict get $means $clock] $count $low $high]
    }

    # each SRAM clock pin against its capture registers
    foreach pin $macro_pins {
        set macro [get_full_name [get_cells -of_objects $pin]]
        set wrapper [string range $macro 0 [expr {[string last . $macro] - 1}]]
        set prefix $wrapper.captured
        set sum 0.0
        set count 0
        dict for {name arrival} $arrivals {
            if {[string equal -length [string length $prefix] $prefix $name]} {
                set sum [expr {$sum + $arrival}]
                incr count
            }
        }
        if {$count == 0} {
            puts "FAIL no capture registers for $macro"
            exit 1
        }
        set capture_mean [expr {$sum / $count}]
        set arrival [get_property $pin arrival_max_rise]
        puts [format "%-50s %.3f ns, capture registers %.3f ns (%d), difference %+.3f ns" [get_full_name $pin] $arrival $capture_mean $count [expr {$arrival - $capture_mean}]]
    }

    set difference [expr {[dict get $means s_axil_aclk] - [dict get $means clk]}]
    if {abs($difference) > $limit} {
        puts [format "FAIL %s: mean insertion delays differ by %.3f ns, more than %.2f ns" $corner $difference $limit]
        incr failures
    }

    # Insertion delay as the integration notes give it to the chip: the mean over the registers' and SRAMs' clock
    # pins, midway between the early and the late arrival. The chip times the ports against revision 3.0's figures,
    # so each tree stays within 0.1 ns of them. These are revision 3.0's figures by this script, on the layout of the
    # whole run of commit 658aafe (runs/power_recovery.rst).
    set handoff_limit 0.1
    set handoff_reference [dict create slow {clk 2.320 s_axil_aclk 2.340} fast {clk 1.014 s_axil_aclk 0.984}]
    foreach clock {clk s_axil_aclk} {
        set sum 0.0
        set count 0
        foreach pin [all_registers -clock $clock -clock_pins] {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {![string is double -strict $early] || ![string is double -strict $late]} {
                puts "FAIL no arrival at [get_full_name $pin]"
                exit 1
            }
            set sum [expr {$sum + ($early + $late) / 2}]
            incr count
        }
        set mean [expr {$sum / $count}]
        set reference [dict get $handoff_reference $corner $clock]
        set off [expr {$mean - $reference}]
        if {abs($off) > $handoff_limit} {
            puts [format "FAIL %s: %s hand-off insertion %.3f ns, %+.3f ns from revision 3.0's %.3f ns, more than %.1f ns" \
                $corner $clock $mean $off $reference $handoff_limit]
            incr failures
        } else {
            puts [format "ok   %s: %s hand-off insertion %.3f ns over %d clock pins, %+.3f ns from revision 3.0's %.3f ns" \
                $corner $clock $mean $count $off $reference]
        }
    }

    # Every clock leaf drives at most seven sinks, so that a metal-only ECO finds a leaf with room for a spare flop
    # within the fanout limit of eight.
    set leaf_limit 7
    set leaves [dict create]
    foreach clock {clk s_axil_aclk} {
        foreach pin [all_registers -clock $clock -clock_pins] {
            dict incr leaves [get_full_name [get_nets -of_objects $pin]]
        }
    }
    set largest 0
    set largest_net ""
    set full {}
    dict for {net sinks} $leaves {
        if {$sinks > $largest} {
            set largest $sinks
            set largest_net $net
        }
        if {$sinks > $leaf_limit} {
            lappend full $net
        }
    }
    puts [format "%s clock leaves, largest %s with %d sinks" [dict size $leaves] $largest_net $largest]
    if {[llength $full] > 0} {
        puts [format "FAIL %s: %d clock leaves drive more than %d sinks, such as %s" $corner [llength $full] $leaf_limit \
            [join [lrange [lsort $full] 0 4] ", "]]
        incr failures
    }
}

# Every net of both trees and of the gated branches meets the constraints' clock transition limit (specification,
# Budgets, clock transition), at every pin: buffer and gate inputs inside the tree as well as the register and
# SRAM clock pins. The network is walked from the two clock ports through every cell that is neither a register,
# a latch nor an SRAM, and it must reach every register clock pin that timing finds.
set transition_limit 0.35
set block [ord::get_db_block]
set nets [dict create]
set todo [lmap port {clk s_axil_aclk} {[$block findBTerm $port] getNet}]
set masters [dict create]
set reached [dict create]
while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[lh])} [$master getName]]} {
            dict set reached "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
            continue
        }
        dict incr masters [$master getName]
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend todo [$output getNet]
            }
        }
    }
}
set missing 0
foreach pin [all_registers -clock {clk s_axil_aclk} -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![dict exists $reached "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
        if {$missing < 5} {
            puts "FAIL $label: clock pin [get_full_name $pin] not reached from the clock ports"
        }
        incr missing
    }
}
if {$missing > 0} {
    puts "FAIL $label: $missing register clock pins not reached from the clock ports"
    incr failures
}
set over {}
set worst 0.0
set worst_pin ""
set pins 0
dict for {name net} $nets {
    foreach iterm [$net getITerms] {
        set pin [sta::db_to_sta_pin $iterm]
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            puts "FAIL $label: no transition at [get_full_name $pin]"
            exit 1
        }
        incr pins
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $transition_limit} {
            lappend over [list $slew [get_full_name $pin] $name]
        }
    }
}
puts [format "clock network: %d nets, %d pins, %d register clock pins, cells passed through: %s" [dict size $nets] \
    $pins [dict size $reached] [join [lmap {master count} [dict get $masters] {format "%s %d" $master $count}] ", "]]
puts [format "worst clock transition %.3f ns at %s" $worst $worst_pin]
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    lassign $entry slew pin net
    puts [format "over   %s: %.3f ns at %s on %s" $label $slew $pin $net]
}
if {[llength $over] > 0} {
    puts [format "FAIL %s: %d clock network pins over the clock transition limit of %.2f ns, worst %.3f ns" $label \
        [llength $over] $transition_limit $worst]
    incr failures
}

if {$failures > 0} {
    exit 1
}
if {$insertion_parts} {
    puts [format "PASS %s: mean insertion delays differ by %.3f ns, within %.2f ns; hand-off insertion within %.1f ns of revision 3.0's; leaves of at most %d sinks; clock transition at most %.3f ns, within %.2f ns" \
        $label $difference $limit $handoff_limit $leaf_limit $worst $transition_limit]
} else {
    puts [format "PASS %s: clock transition at most %.3f ns, within %.2f ns" $label $worst $transition_limit]
}
