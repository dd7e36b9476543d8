source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# group contents
set group_cells {
    nand2 sg13g2_nand2_1 2 {A B}
    nor2 sg13g2_nor2_1 2 {A B}
    inv sg13g2_inv_1 2 {A}
    and2 sg13g2_and2_1 1 {A B}
    or2 sg13g2_or2_1 1 {A B}
    xor2 sg13g2_xor2_1 1 {A B}
    mux2 sg13g2_mux2_1 1 {A0 A1 S}
    aoi21 sg13g2_a21oi_1 1 {A1 A2 B1}
    buf sg13g2_buf_2 1 {A}
    flop sg13g2_sdfrbpq_1 2 {D SCD SCE CLK}
}
set tie_pins 8

# Every standard cell of the final layout must lie within 250 um of a group, clock tree and repair cells included,
# and those come after this stage. So every 20 um bin of the rows is covered, not only the cells placed now, and each
# bin is weighted by one plus its cells, so that the groups still follow the logic. Sites are chosen for 225 um, and
# a bin's centre stands up to 14 um from a cell in it, so that legalization keeps inside the rule.
set cover_radius 225.0
set bin 20.0

# standard-cell area, from the rows
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set columns [expr {int(ceil(([$core xMax] / double($dbu) - $x0) / $bin))}]
set lines [expr {int(ceil(([$core yMax] / double($dbu) - $y0) / $bin))}]
set row_cover [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set i [expr {int(([$box xMin] / double($dbu) - $x0) / $bin)}]} {$i * $bin + $x0 < [$box xMax] / double($dbu)} {incr i} {
        dict incr row_cover "$i,[expr {int(([$box yMin] / double($dbu) - $y0) / $bin)}]"
    }
}
set sites {}
dict for {key rows} $row_cover {
    lassign [split $key ,] i j
    # a site lies in the open rows, away from the soft blockages of the bank channels
    set x [expr {$x0 + ($i + 0.5) * $bin}]
    set y [expr {$y0 + ($j + 0.5) * $bin}]
    set blocked 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
            set blocked 1
        }
    }
    if {!$blocked} {
        lappend sites [list $i $j]
    }
}

# standard cells in bins
set cells [dict create]
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    dict incr cells "[expr {int(($x / double($dbu) - $x0) / $bin)}],[expr {int(($y / double($dbu) - $y0) / $bin)}]"
    incr cell_count
}

set weights [dict create]
dict for {key rows} $row_cover {
    dict set weights $key [expr {1 + ([dict exists $cells $key] ? [dict get $cells $key] : 0)}]
}
set cells $weights

# greedy cover
set all_cells $cells
set reach [expr {int(ceil($cover_radius / $bin))}]
set offsets {}
for {set di -$reach} {$di <= $reach} {incr di} {
    for {set dj -$reach} {$dj <= $reach} {incr dj} {
        if {hypot($di, $dj) * $bin <= $cover_radius} {
            lappend offsets [list $di $dj]
        }
    }
}
set chosen {}
while {[dict size $cells] > 0} {
    set best {}
    set best_count 0
    foreach site $sites {
        lassign $site i j
        set covered 0
        foreach offset $offsets {
            lassign $offset di dj
            set key "[expr {$i + $di}],[expr {$j + $dj}]"
            if {[dict exists $cells $key]} {
                incr covered [dict get $cells $key]
            }
        }
        if {$covered > $best_count} {
            set best_count $covered
            set best $site
        }
    }
    if {$best eq ""} {
        error "[dict size $cells] bins of the rows lie beyond every site"
    }
    lappend chosen $best
    lassign $best i j
    foreach offset $offsets {
        lassign $offset di dj
        dict unset cells "[expr {$i + $di}],[expr {$j + $dj}]"
    }
}

# groups that others cover whole
proc covers {site key} {
    lassign $site i j
    lassign [split $key ,] ci cj
    expr {hypot($ci - $i, $cj - $j) * $::bin <= $::cover_radius}
}
foreach site [lreverse $chosen] {
    set others [lsearch -all -inline -not -exact $chosen $site]
    set needed 0
    dict for {key count} $all_cells {
        if {![covers $site $key]} continue
        set needed 1
        foreach other $others {
            if {[covers $other $key]} {
                set needed 0
                break
            }
        }
        if {$needed} break
    }
    if {!$needed} {
        set chosen $others
    }
}
puts [format "spares: %d groups cover %d bins of the rows and %d standard cells" [llength $chosen] [dict size $all_cells] $cell_count]

# groups
set row_height [expr {[[$db findMaster sg13g2_inv_1] getHeight] / double($dbu)}]
set group 0
foreach site [lsort -integer -index 1 [lsort -integer -index 0 $chosen]] {
    lassign $site i j
    set prefix [format spare_%02d $group]
    set x [expr {$x0 + ($i + 0.5) * $bin - 20.0}]
    set y [expr {$y0 + ($j + 0.5) * $bin}]
    set low_pins {}
    set high_pins {}
    set kept {}
    set width 0.0
    foreach {function master count pins} $group_cells {
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${function}_$k]
            # two rows of cells, about 40 um wide
            set row [expr {$width >= 40.0 ? 1 : 0}]
            $inst setLocation [expr {round(($x + $width - 40.0 * $row) * $dbu)}] [expr {round(($y + $row * $row_height) * $dbu)}]
            $inst setPlacementStatus PLACED
            set width [expr {$width + [[$inst getMaster] getWidth] / double($dbu)}]
            foreach pin $pins {
                lappend low_pins [$inst findITerm $pin]
            }
            if {$function eq "flop"} {
                lappend high_pins [$inst findITerm RESET_B]
            } else {
                lappend kept $inst
            }
        }
    }

    # ties, no more than eight pins each
    set ties 0
    foreach {kind master output pins} [list tielo sg13g2_tielo L_LO $low_pins tiehi sg13g2_tiehi L_HI $high_pins] {
        for {set k 0} {$k * $tie_pins < [llength $pins]} {incr k} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$k]
            $inst setLocation [expr {round(($x + $width - 40.0 + 2.0 * $ties) * $dbu)}] [expr {round(($y + $row_height) * $dbu)}]
            $inst setPlacementStatus PLACED
            lappend kept $inst
            set net [odb::dbNet_create $block ${prefix}_${kind}_${k}_net]
            [$inst findITerm $output] connect $net
            foreach iterm [lrange $pins [expr {$k * $tie_pins}] [expr {($k + 1) * $tie_pins - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            incr ties
        }
    }

    # The gates are kept from repair. The flops are not, since the clock tree builder stops on a kept flop.
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
    incr group
}
puts [format "spares: %d groups of %d cells" $group [expr {[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]] / $group}]]

global_connect

# legalization, with the padding of placement
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
save_stage 5_spares
