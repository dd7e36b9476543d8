source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

set leaf_loads 7
set branch_loads 8
set repeater_spacing 500.0
set local_threshold 64
# u_reset_core_delay drives the core reset, two cycles behind the core stop of u_reset_core
set core_synchronizer u_reset_core_delay
set synchronizers {u_reset_core u_reset_core_delay u_reset_port u_reset_handshake_core u_reset_axil u_reset_axil_delay}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# loads of a net through the buffers that synthesis put on it
proc tree_loads {net loads_var buffers_var} {
    upvar $loads_var loads $buffers_var buffers
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend buffers $inst
            tree_loads [[output_of $inst] getNet] loads buffers
        } else {
            lappend loads $iterm
        }
    }
}

# A buffer goes to the nearest point of a row, so that legalization does not carry it across a macro.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu) - 20.0}] [expr {[$box yMax] / double($dbu)}]]
}
proc in_rows {x y} {
    set best {}
    set nearest Inf
    foreach row $::rows {
        lassign $row x0 y0 x1 y1
        set px [expr {min(max($x, $x0), $x1)}]
        set py [expr {min(max($y, $y0), $y1)}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best [list $px $py]
        }
    }
    return $best
}

set count 0
proc add_buffer {master x y prefix} {
    set name [format "%s_%04d" $prefix $::count]
    incr ::count
    lassign [in_rows $x $y] x y
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    # firm until legalization, so that incremental placement does not move the tree
    $inst setPlacementStatus FIRM
    set net [odb::dbNet_create $::block "${name}_net"]
    [$inst findITerm X] connect $net
    return $inst
}

proc drive {inst items} {
    set net [[$inst findITerm X] getNet]
    foreach item $items {
        [lindex $item 2] connect $net
    }
}

proc mean_of {items} {
    set sx 0.0
    set sy 0.0
    foreach item $items {
        set sx [expr {$sx + [lindex $item 0]}]
        set sy [expr {$sy + [lindex $item 1]}]
    }
    list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]
}

# Recursive bisection along the wider side, cut at the widest gap in the middle half, so that a cluster never
# spans two channels.
proc clusters {items size} {
    set count [llength $items]
    if {$count <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set xspan [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set yspan [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$xspan >= $yspan ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set cut [expr {$count / 2}]
    set widest -1.0
    for {set i [expr {max(1, $count / 4)}]} {$i <= max(1, 3 * $count / 4)} {incr i} {
        set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted $i-1 $axis]}]
        if {$gap > $widest || ($gap == $widest && abs($i - $count / 2) < abs($cut - $count / 2))} {
            set widest $gap
            set cut $i
        }
    }
    concat [clusters [lrange $sorted 0 $cut-1] $size] [clusters [lrange $sorted $cut end] $size]
}

# local tree, bottom-up, over items of x, y and pin, returning the items for the region buffer
proc local_tree {items prefix} {
    set level 0
    set size $::leaf_loads
    while {[llength $items] > $size} {
        set master [lindex {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} [expr {min($level, 2)}]]
        set next {}
        foreach cluster [clusters $items $size] {
            lassign [mean_of $cluster] x y
            set inst [add_buffer $master $x $y "${prefix}_l$level"]
            drive $inst $cluster
            lappend next [list $x $y [$inst findITerm A]]
        }
        set items $next
        set size $::branch_loads
        incr level
    }
    return $items
}

# repeaters from a net to the region buffer
proc trunk_line {net from to items prefix} {
    lassign $from x0 y0
    lassign $to x1 y1
    set dx [expr {abs($x1 - $x0)}]
    set length [expr {$dx + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / $::repeater_spacing)))}]
    for {set step 1} {$step <= $steps} {incr step} {
        # along x first, then along y
        set along [expr {$length * $step / $steps}]
        if {$along <= $dx} {
            set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $dx)}]
        }
        set inst [add_buffer sg13g2_buf_8 $x $y [expr {$step < $steps ? "${prefix}_trunk" : "${prefix}_region"}]]
        [$inst findITerm A] connect $net
        set net [[$inst findITerm X] getNet]
    }
    drive $inst $items
}

# region of a core reset load
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_x1 [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set middle [expr {($core_x0 + $core_x1) / 2}]
proc region_of {name x} {
    switch -glob -- $name {
        u_ingress.* - u_frame_fifo.* - u_egress.* { return fifo_band }
        u_realigner.* { return realigner }
        u_lookup.g_bank* { return [expr {$x < $::middle ? "west_banks" : "east_banks"}] }
        u_lookup.* - u_contexts.* - u_action.* { return centre }
        default { return registers }
    }
}

set root_nets {}
foreach synchronizer $synchronizers {
    set stage1 [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] "$synchronizer.stage1*"] 0]
    set stage2 [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] "$synchronizer.stage2*"] 0]
    if {$stage2 eq ""} {
        error "no second stage found for $synchronizer"
    }
    set stage1 [$block findInst $stage1]
    set stage2 [$block findInst $stage2]

    # The test-mode mux behind the second stage drives the synchronized reset (or, for a reset that synthesis
    # merged, the gate that takes its place). Timing-driven placement may put buffers on the second stage's
    # output, so the search goes through buffers, and a mux found anywhere behind them is preferred.
    set root NULL
    set other NULL
    set nets [list [[$stage2 findITerm Q] getNet]]
    while {$root eq "NULL" && [llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$inst eq $stage2 || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_mux2_* $master]} {
                set root $inst
            } elseif {[string match sg13g2_buf_* $master]} {
                puts "reset tree: [$inst getName] stands between [$stage2 getName] and its output"
                lappend nets [[output_of $inst] getNet]
            } elseif {$other eq "NULL"} {
                set other $inst
            }
        }
    }
    if {$root eq "NULL"} {
        set root $other
    }
    if {$root eq "NULL"} {
        error "no reset output found behind [$stage2 getName]"
    }
    set root_net [[output_of $root] getNet]
    set loads {}
    set buffers {}
    tree_loads $root_net loads buffers
    puts [format "reset tree: %s drives %d loads through %d buffers from %s (%s)" \
        $synchronizer [llength $loads] [llength $buffers] [$root getName] [[$root getMaster] getName]]
    if {$synchronizer ne $core_synchronizer && [llength $loads] <= $local_threshold} continue

    # take the loads off the old buffers
    set items {}
    foreach iterm $loads {
        lassign [centre_of [$iterm getInst]] x y
        $iterm disconnect
        lappend items [list $x $y $iterm]
    }
    foreach inst $buffers {
        set net [[output_of $inst] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
    lappend root_nets $root_net
    set prefix "reset_tree_[string range $synchronizer 8 end]"
    if {$synchronizer eq $core_synchronizer} {
        set prefix reset_tree_core
    } elseif {$synchronizer eq "u_reset_axil_delay"} {
        set prefix reset_tree_axil
    }

    if {$synchronizer ne $core_synchronizer} {
        set top [local_tree $items $prefix]
        trunk_line $root_net [centre_of $root] [mean_of [lmap item $items {lrange $item 0 1}]] $top $prefix
        continue
    }

    # regions of the core reset
    set regions [dict create]
    foreach item $items {
        set name [[[lindex $item 2] getInst] getName]
        dict lappend regions [region_of $name [lindex $item 0]] $item
    }

    # The synchronizer goes to the median of the region centres, in x and in y, where the trunk is shortest.
    set centres [dict create]
    dict for {region members} $regions {
        dict set centres $region [mean_of $members]
    }
    set xs [lsort -real [lmap {region centre} $centres {lindex $centre 0}]]
    set ys [lsort -real [lmap {region centre} $centres {lindex $centre 1}]]
    set half [expr {[llength $xs] / 2}]
    set root_x [expr {([lindex $xs $half] + [lindex $xs [expr {([llength $xs] - 1) / 2}]]) / 2}]
    set root_y [expr {([lindex $ys $half] + [lindex $ys [expr {([llength $ys] - 1) / 2}]]) / 2}]
    lassign [in_rows $root_x $root_y] root_x root_y
    foreach inst [list $stage1 $stage2 $root] offset {-20 -2 16} {
        $inst setLocation [expr {round(($root_x + $offset) * $dbu)}] [expr {round($root_y * $dbu)}]
        $inst setPlacementStatus FIRM
    }
    set root_buffer [add_buffer sg13g2_buf_16 [expr {$root_x + 24}] $root_y "${prefix}_root"]
    [$root_buffer findITerm A] connect $root_net
    set trunk_net [[$root_buffer findITerm X] getNet]
    set core_root_net $root_net

    dict for {region members} $regions {
        set top [local_tree $members "${prefix}_$region"]
        trunk_line $trunk_net [list $root_x $root_y] [dict get $centres $region] $top "${prefix}_$region"
        puts [format "reset tree: region %s, %d loads, centre (%.0f, %.0f) um" $region [llength $members] {*}[dict get $centres $region]]
    }
    puts [format "reset tree: synchronizer at (%.0f, %.0f) um" $root_x $root_y]
}

# repair and the clock tree builder leave the trees alone
foreach inst [$block getInsts] {
    if {[string match reset_tree_* [$inst getName]]} {
        lappend root_nets [[$inst findITerm X] getNet]
        $inst setDoNotTouch 1
    }
}
foreach net $root_nets {
    $net setDoNotTouch 1
}

# depth and fanout
proc depth_of {net depth} {
    set worst $depth
    set fanout 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr fanout
        set inst [$iterm getInst]
        if {[string match reset_tree_* [$inst getName]]} {
            lassign [depth_of [[output_of $inst] getNet] [expr {$depth + 1}]] below wide
            set worst [expr {max($worst, $below)}]
            set ::widest [expr {max($::widest, $wide)}]
        }
    }
    set ::widest [expr {max($::widest, $fanout)}]
    list $worst $fanout
}
set widest 0
puts [format "reset tree: core depth %d cells, largest fanout %d" [lindex [depth_of $core_root_net 1] 0] $widest]

estimate_parasitics -placement
report_checks -path_delay max -from [get_cells {u_reset_core_delay.stage2*}] -group_path_count 5 -format end > $build_dir/reset_recovery.rpt
report_checks -path_delay max -from [get_cells {u_reset_core_delay.stage2*}] -fields {slew cap fanout} -digits 3 > $build_dir/reset_worst.rpt
save_stage 4_reset
