# A clock leaf with seven sinks takes one more, a flop's clock pin moved to it from another leaf of the same clock.
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]

proc sinks_of {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

set full NULL
set other NULL
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    set sinks [sinks_of $net]
    if {[llength $sinks] == 7 && [llength [$net getITerms]] == 8 && $full eq "NULL"} {
        set full $net
    } elseif {[llength $sinks] >= 2 && $other eq "NULL"} {
        set other $net
    }
}
if {$full eq "NULL" || $other eq "NULL"} {
    error "no leaf of seven flops, or no second leaf, found"
}
set moved [lindex [sinks_of $other] 0]
$moved disconnect
$moved connect $full
puts "clock_leaf_full: [[$moved getInst] getName] moved from [$other getName] to [$full getName], which now drives 8 sinks"
write_db $::env(DAMAGED_DB)
