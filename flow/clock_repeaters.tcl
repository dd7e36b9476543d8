# Clock repeaters, sourced by the clock tree stage and the ECO stage.
#
# The constraints limit every net of both trees and of the gated branches to 0.35 ns at the slow corner
# (specification, Budgets, clock transition). A clock net whose loads spread far from its driver breaks that limit
# at its far ends once routed: on revision 3.3's first layout, 0.525 ns with sign-off's slow parasitics at a FIFO
# macro's clock buffer 1,190 um from its leaf. An input on a clock net over the aim is taken off its net by a
# repeater (sg13g2_buf_8) half way from the net's driver, if it lies 200 um or more from that driver. Where every
# input over the aim lies nearer, a repeater would add its own wire to the same spot, so the net's driver takes the
# next larger buffer instead.
#
# Neither estimate of these nets foretells the routed wires. Placement estimates read low (0.147 ns where 0.482 ns
# came out routed on a 3,070 um net). Global routes read close on some nets (0.594 ns for 0.525 ns) and high on
# others, where they route round a crowded spot: a pass on them set four repeaters in a row on a 191 um net and
# clocked its registers 0.8 ns late, in a trial run. The tree stage therefore runs the pass on placement estimates
# with an aim of 0.25 ns, so that the tree is tuned with the long wires repeated, and the ECO stage runs it again
# on the extracted routed wires (flow/eco.tcl), where the aim is 0.30 ns, since sign-off's slow corner takes 1.12
# times the capacitance that the flow extracts.

set transition_aim 0.25
set repeater_reach 200
set repeaters 0

proc clock_driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# every net from the two clock ports through cells that are neither registers, latches nor SRAMs
proc clock_network {} {
    set block [ord::get_db_block]
    set nets [dict create]
    set todo [lmap port {clk s_axil_aclk} {[$block findBTerm $port] getNet}]
    while {[llength $todo] > 0} {
        set todo [lassign $todo net]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[lh])} [$master getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend todo [$output getNet]
                }
            }
        }
    }
    return [dict values $nets]
}

proc clock_pin_centre {iterm} {
    set dbu [[ord::get_db_block] getDefUnits]
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# One round on the parasitics in hand; returns the number of cells inserted or resized. Each net gives its
# farthest input over the aim a repeater, or, with "all", every such input. A net whose inputs over the aim all lie
# within reach of a buffer driver takes the next larger buffer instead.
proc clock_repeater_round {{which farthest}} {
    set changed 0
    foreach net [clock_network] {
        set driver [clock_driver_of $net]
        if {$driver eq "NULL"} continue
        lassign [clock_pin_centre $driver] driver_x driver_y
        set far {}
        set near {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
            if {$slew <= $::transition_aim} continue
            lassign [clock_pin_centre $iterm] x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance < $::repeater_reach} {
                lappend near [list $iterm $distance $slew]
            } else {
                lappend far [list $iterm $distance $slew $x $y]
            }
        }
        if {[llength $far] > 0} {
            set far [lsort -real -decreasing -index 1 $far]
            if {$which ne "all"} {
                set far [lrange $far 0 0]
            }
            foreach entry $far {
                lassign $entry iterm distance slew x y
                set location [list [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]]
                set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                insert_buffer -load_pins [sta::db_to_sta_pin $iterm] -buffer_cell sg13g2_buf_8 -location $location \
                    -buffer_name clock_repeater -net_name clock_repeater_net
                puts [format "clock: repeater for %s on %s, %.3f ns at %.0f um from its driver" $name [$net getName] \
                    $slew $distance]
                incr changed
            }
        } elseif {[llength $near] > 0} {
            set inst [$driver getInst]
            set worst [lindex [lsort -real -decreasing -index 2 $near] 0]
            if {[regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> drive] && $drive < 16} {
                set larger [dict get {1 2 2 4 4 8 8 16} $drive]
                replace_cell [sta::db_inst_to_sta $inst] sg13g2_buf_$larger
                puts [format "clock: %s takes sg13g2_buf_%d for %s, %.3f ns at %.0f um" [$inst getName] $larger \
                    [[[lindex $worst 0] getInst] getName] [lindex $worst 2] [lindex $worst 1]]
                incr changed
            } else {
                puts [format "clock: %s left at %.3f ns, %.0f um from %s" [[[lindex $worst 0] getInst] getName] \
                    [lindex $worst 2] [lindex $worst 1] [$inst getName]]
            }
        }
    }
    return $changed
}

# Rounds on placement estimates until no input is over the aim.
proc repeat_clock_nets {} {
    set added 0
    for {set round 1} {$round <= 12} {incr round} {
        estimate_parasitics -placement
        set changed [clock_repeater_round]
        incr added $changed
        if {$changed == 0} break
    }
    estimate_parasitics -placement
    incr ::repeaters $added
    return $added
}

proc worst_clock_transition {} {
    set worst 0.0
    foreach net [clock_network] {
        foreach iterm [$net getITerms] {
            set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
        }
    }
    return $worst
}
