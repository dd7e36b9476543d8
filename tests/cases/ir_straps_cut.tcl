read_db $::env(ROUTED_DB)
set block [ord::get_db_block]

# the VDD vias from TopMetal1 to TopMetal2 removed east of the west twentieth of the die, so the current of the
# taps crosses the core on the lower layers
set die [$block getDieArea]
set west [expr {[$die xMin] + 0.05 * ([$die xMax] - [$die xMin])}]
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
        if {![$wire isVia] || [$wire xMin] < $west} continue
        set via [$wire getBlockVia]
        if {$via ne "NULL" && [[$via getTopLayer] getName] eq "TopMetal2"} {
            odb::dbSBox_destroy $wire
            incr removed
        }
    }
}

puts "ir_straps_cut: $removed VDD vias to TopMetal2 removed"
write_db $::env(DAMAGED_DB)
