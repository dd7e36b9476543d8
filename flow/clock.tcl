source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set clock_buffer [$db findMaster sg13g2_buf_4]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

estimate_parasitics -placement

# sram clock pins
# The macros leave the clock net before the tree is built and come back as sinks of the branch that clocks their
# read capture, so that the capture flops and the macro share every cell of the tree but the last.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            $iterm disconnect
            lappend pins $iterm
        }
    }
    dict set macro_pins $inst $pins
}

# trees
# The kit's fanout limit of eight holds on clock nets too, and each leaf drives at most seven sinks, so that a
# metal-only ECO finds a leaf with room for a spare flop next to its register (specification, Spare cells). The
# tree would take the constraints' clock transition limit as its aim, which sign-off's 150 ps at the clock pins at
# the typical corner does not allow, so the sinks' slew is held to that figure instead (an aim of 120 ps).
clock_tree_synthesis -sink_clustering_size 7 -max_skew 0.25 -max_sink_slew 0.15
set_propagated_clock [all_clocks]

# The capture gate of a bank sits in the bank wrapper, and that of the frame fifo one level above the slices. Behind
# a unit gate the branch is taken from the unit gate's own input, since the macro clock must never be gated.
proc capture_branch {macro} {
    set path [split [$macro getName] .]
    while {[llength $path] > 1} {
        set path [lrange $path 0 end-1]
        set gate [$::block findInst "[join $path .].u_capture_gate.u_cell"]
        if {$gate ne "NULL"} break
    }
    if {$gate eq "NULL"} {
        error "no capture gate found for [$macro getName]"
    }
    # The tree builder may put buffers between a unit gate and the gates below it, so the whole path up to the
    # port is walked, and the branch is the clock input of the gate nearest the root.
    set net [[$gate findITerm CLK] getNet]
    set branch $net
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            set net [[$inst findITerm CLK] getNet]
            set branch $net
        } else {
            set input [$inst findITerm A]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
    }
    set net $branch
    # stay below the fanout limit with the new macro buffer
    while {[llength [$net getITerms]] > 8} {
        set driver [driver_of $net]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

proc two_port {macro} {
    expr {[[$macro getMaster] findMTerm B_DOUT\[0\]] ne "NULL"}
}

set macro_branches {}
dict for {macro pins} $macro_pins {
    if {[two_port $macro]} continue
    set branch [capture_branch $macro]
    set name [regsub -all {[\\\[\]]} [$macro getName] _]
    set buffer [odb::dbInst_create $block $clock_buffer clock_macro_buffer_$name]
    set net [odb::dbNet_create $block clock_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm X] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    set box [[lindex $pins 0] getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMin] - 2 * 3780}]
    $buffer setPlacementStatus PLACED
    puts "clock: [$macro getName] on [$branch getName] by [$buffer getName]"
    dict set macro_branches [$branch getName] $branch
}

# frame FIFO row
# The four two-port macros of the frame FIFO share one capture gate and lie in one row of 3 mm along the south edge,
# with their clock pins at the middle of each macro's south edge. One buffer per macro hung on the tree would bring
# four stubs of up to 1.9 mm onto tree nets, whose edges then pass the clock transition limit of 0.35 ns. The row
# gets a small tree of its own instead: a row buffer between the middle two macros, and a pair buffer between each
# pair of neighbours that drives the clock pins of both, so that no wire of the row is longer than about 0.8 mm.
# The row buffer's input joins the capture branch itself, whose driver stands near the middle of the row. The nets
# above it are the trunk of most of the tree, and a stub there would delay every register behind it. The two-port
# read needs 6.28 ns of the 7.14 ns period (specification, Budgets), so the row needs no planned lead. Behind the
# row buffer and a pair buffer the macros still take the clock before their capture registers, which lie behind
# the capture gate and the tree below it.
set row_macros {}
dict for {macro pins} $macro_pins {
    if {[two_port $macro]} {
        lappend row_macros [list [[[lindex $pins 0] getBBox] xMin] $macro]
    }
}
set row_macros [lmap entry [lsort -integer -index 0 $row_macros] {lindex $entry 1}]
set row_buffer NULL
if {[llength $row_macros] > 0} {
    set row_branch [capture_branch [lindex $row_macros 0]]
    foreach macro $row_macros {
        if {[capture_branch $macro] ne $row_branch} {
            error "the two-port macros do not share one capture branch: [$macro getName]"
        }
    }
    set row_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clock_macro_buffer_row]
    set row_net [odb::dbNet_create $block clock_macro_row]
    $row_net setSigType CLOCK
    [$row_buffer findITerm A] connect $row_branch
    [$row_buffer findITerm X] connect $row_net
    set pair_xs {}
    for {set i 0} {$i < [llength $row_macros]} {incr i 2} {
        set pair [lrange $row_macros $i [expr {$i + 1}]]
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] clock_macro_buffer_row_pair_[expr {$i / 2}]]
        set net [odb::dbNet_create $block clock_macro_row_pair_[expr {$i / 2}]]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $row_net
        [$buffer findITerm X] connect $net
        set xs {}
        foreach macro $pair {
            foreach iterm [dict get $macro_pins $macro] {
                $iterm connect $net
                set box [$iterm getBBox]
                lappend xs [$box xMin]
                set y [expr {[$box yMin] - 2 * 3780}]
            }
        }
        set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend pair_xs $x
        puts "clock: [join [lmap macro $pair {$macro getName}] {, }] by [$buffer getName]"
    }
    $row_buffer setLocation [expr {round(([tcl::mathfunc::min {*}$pair_xs] + [tcl::mathfunc::max {*}$pair_xs]) / 2.0)}] $y
    $row_buffer setPlacementStatus PLACED
    puts "clock: row buffer [$row_buffer getName] on [$row_branch getName]"
    dict set macro_branches [$row_branch getName] $row_branch
}

# The tree builder sizes each branch driver for its own sinks, and a macro buffer that joins the branch from along
# the macro columns or the row adds its wire to that load. Each such driver takes the largest buffer. A driver whose net no longer feeds a macro clock buffer once the early
# clock has moved the single-port macros' buffers up the tree gets its own size back (below).
set upsized_drivers {}
dict for {name branch} $macro_branches {
    set driver [driver_of $branch]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set master [[[$driver getInst] getMaster] getName]
        [$driver getInst] swapMaster [$db findMaster sg13g2_buf_16]
        dict set upsized_drivers [[$driver getInst] getName] $master
        puts "clock: [[$driver getInst] getName] driving $name takes sg13g2_buf_16, was $master"
    }
}
detailed_placement
estimate_parasitics -placement

# insertion delay kept for the chip
# The chip times the ports against revision 3.0's insertion delays (integration notes, Clocks), and the tree that
# the power recovery builds is shallower: 2.230 ns of mean arrival at the slow corner on these estimates, against
# 2.374 ns on revision 3.0's. Buffers between the clk pin and the whole tree bring the mean back to that figure,
# where revision 3.0's routed tree gave the chip 2.322 ns; s_axil_aclk follows through its balance chain below.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set insertion_target 2.374
set root_buffers 0
while {[mean_clock_arrival clk slow] < $insertion_target - 0.03 && $root_buffers < 8} {
    set port [$block findBTerm clk]
    set box [$port getBBox]
    insert_buffer -net [[$port getNet] getName] -buffer_cell sg13g2_buf_8 \
        -location [list [expr {[$box xMax] / double($dbu) + 20}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name clock_insertion -net_name clock_insertion_net
    estimate_parasitics -placement
    incr root_buffers
}
puts [format "clock: %d insertion buffers at the clk pin, mean arrival %.3f ns at the slow corner" $root_buffers \
    [mean_clock_arrival clk slow]]
detailed_placement
estimate_parasitics -placement

# tree balance
# s_axil_aclk is divided from clk outside the block and aligned with it at the pins, so its small tree is delayed at
# the root by a chain of buffers until both trees reach their registers together at the slow corner.
proc tree_gap {} {
    expr {[mean_clock_arrival clk slow] - [mean_clock_arrival s_axil_aclk slow]}
}
proc balance_buffer {} {
    set port [$::block findBTerm s_axil_aclk]
    set box [$port getBBox]
    set location [list [expr {[$box xMax] / double($::dbu) + 20}] [expr {[$box yMin] / double($::dbu)}]]
    insert_buffer -net [[$port getNet] getName] -buffer_cell sg13g2_buf_4 -location $location \
        -buffer_name clock_balance -net_name clock_balance_net
    estimate_parasitics -placement
}
set gap [tree_gap]
puts [format "clock: clk reaches its registers %.3f ns after s_axil_aclk" $gap]
set step 0.1
set added 0
while {$gap > $step / 2 && $added < 60} {
    set count [expr {max(1, int(0.8 * $gap / $step))}]
    for {set i 0} {$i < $count} {incr i} {
        balance_buffer
    }
    incr added $count
    set last $gap
    set gap [tree_gap]
    set step [expr {max(0.02, ($last - $gap) / $count)}]
}
puts [format "clock: %d balance buffers, gap now %.3f ns" $added $gap]
detailed_placement
estimate_parasitics -placement

# root buffers
# The tree builder hangs a unit's root clock gate as deep as a plain buffer, and its port registers then arrive
# late against the mean of the whole tree, which sign-off bounds. A gate whose port registers are over 0.15 ns
# late gets a buffer of its own from higher up its branch, with the tap and size that bring them nearest the mean.
proc clock_arrivals {pins} {
    set found {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
        set at [string first "(clk ^) r " $text]
        if {$at >= 0 && [scan [string range $text $at+10 end] %f:%f early late] == 2} {
            dict set found $pin [expr {($early + $late) / 2}]
        }
    }
    return $found
}

proc arrival_summary {label pins} {
    set times [dict values [clock_arrivals $pins]]
    puts [format "clock: %s, %d port registers of clk at %.3f ns mean, %.3f earliest, %.3f latest, tree mean %.3f ns" \
        $label [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean_clock_arrival clk slow]]
}

set controls {rst_n s_axil_aresetn test_mode scan_en}
set data_inputs [lmap port [all_inputs -no_clocks] {
    if {[get_full_name $port] in $controls} continue
    set port
}]
set port_cells {}
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
}
set port_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[dict exists $port_cells [get_full_name $cell]] && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        lappend port_pins $pin
    }
}
arrival_summary "after the tree" $port_pins

set gate_pins {}
foreach pin $port_pins {
    set gate NULL
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
            set gate $inst
            set input [$inst findITerm CLK]
        } else {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    if {$gate ne "NULL"} {
        dict lappend gate_pins $gate $pin
    }
}

set tree_mean [mean_clock_arrival clk slow]
proc late_by {pins} {
    set times [dict values [clock_arrivals $pins]]
    list [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $::tree_mean}] \
        [expr {max([tcl::mathfunc::max {*}$times] - $::tree_mean, $::tree_mean - [tcl::mathfunc::min {*}$times])}]
}

dict for {gate pins} $gate_pins {
    lassign [late_by $pins] late spread
    if {$late <= 0.15} continue
    set clock_pin [$gate findITerm CLK]
    set name [$gate getName]

    # The new buffer's input may join a net of the branch that stays inside the fanout limit of eight.
    set taps {}
    set net [$clock_pin getNet]
    while {[llength $taps] < 3} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [$driver getInst] eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
        set net [[[$driver getInst] findITerm A] getNet]
        if {[llength [$net getITerms]] <= 8} {
            lappend taps $net
        }
    }

    set box [$clock_pin getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set buffer [insert_buffer -load_pins [sta::db_to_sta_pin $clock_pin] -buffer_cell sg13g2_buf_2 \
        -location $location -buffer_name clock_root_buffer_$name -net_name clock_root_$name]
    set buffer [sta::sta_to_db_inst $buffer]
    set buffer_input [$buffer findITerm A]
    set old_net [$buffer_input getNet]

    set best {}
    foreach tap $taps {
        $buffer_input disconnect
        $buffer_input connect $tap
        foreach size {2 4 8 16} {
            replace_cell [sta::db_inst_to_sta $buffer] sg13g2_buf_$size
            estimate_parasitics -placement
            lassign [late_by $pins] trial_late trial_spread
            if {$best eq "" || $trial_spread < [lindex $best 0]} {
                set best [list $trial_spread $trial_late $tap $size]
            }
        }
    }
    lassign [lrange $best 2 3] tap size
    $buffer_input disconnect
    $buffer_input connect $tap
    replace_cell [sta::db_inst_to_sta $buffer] sg13g2_buf_$size

    # tree buffers left without loads
    set net $old_net
    while {[llength [$net getITerms]] == 1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
    estimate_parasitics -placement
    set late_now [lindex [late_by $pins] 0]
    puts [format "clock: %s from %s by sg13g2_buf_%d %s, %d port registers %.3f ns late, now %.3f ns" \
        $name [$tap getName] $size [$buffer getName] [llength $pins] $late $late_now]
}
detailed_placement
estimate_parasitics -placement
arrival_summary "with root buffers" $port_pins

# early clock of the single-port macros
# A single-port read needs 7.4 to 7.5 ns at the slow corner against the 7.14 ns period (specification, Budgets), so
# each such macro takes its clock about 0.7 ns before its capture registers. The input of its clock buffer may join
# the branch it hangs on or any net above it with room under the fanout limit, and the tap and size whose lead at
# the slow corner comes nearest the figure are kept. The paths into the macro give up the same time. The buffer
# drives one clock pin of 3.8 fF, where a larger size buys a few picoseconds at up to four times the internal
# power of a smaller one at the full clock rate, so the smallest size whose lead lies within 0.03 ns of the nearest
# is taken.
set macro_lead 0.7
set size_tolerance 0.03
proc mean_of {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc capture_pins {macro} {
    set outputs {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [sta::db_to_sta_pin $iterm]
        }
    }
    set pins {}
    foreach cell [get_fanout -from $outputs -endpoints_only -only_cells] {
        set clock_pin [[sta::sta_to_db_inst $cell] findITerm CLK]
        if {$clock_pin ne "NULL"} {
            lappend pins [sta::db_to_sta_pin $clock_pin]
        }
    }
    return $pins
}

proc lead_of {macro_pin captures} {
    set macro [dict values [clock_arrivals [list $macro_pin]]]
    set capture [dict values [clock_arrivals $captures]]
    if {[llength $macro] != 1 || [llength $capture] == 0} {
        error "no clock arrival at [get_full_name $macro_pin] or its capture registers"
    }
    expr {[mean_of $capture] - $macro}
}

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock] || [[$macro getMaster] findMTerm A_DOUT\[0\]] eq "NULL"
            || [[$macro getMaster] findMTerm B_DOUT\[0\]] ne "NULL"} continue
    set name [regsub -all {[\\\[\]]} [$macro getName] _]
    set buffer [$block findInst clock_macro_buffer_$name]
    if {$buffer eq "NULL"} {
        error "no clock buffer for [$macro getName]"
    }
    set buffer_input [$buffer findITerm A]
    set macro_pin [sta::db_to_sta_pin [$macro findITerm A_CLK]]
    set captures [capture_pins $macro]
    set before [lead_of $macro_pin $captures]

    set taps [list [$buffer_input getNet]]
    set net [$buffer_input getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
        set net [[[$driver getInst] findITerm A] getNet]
        if {[llength [$net getITerms]] <= 8} {
            lappend taps $net
        }
    }

    set trials {}
    foreach tap $taps {
        $buffer_input disconnect
        $buffer_input connect $tap
        foreach size {2 4 8 16} {
            replace_cell [sta::db_inst_to_sta $buffer] sg13g2_buf_$size
            estimate_parasitics -placement
            lappend trials [list [expr {abs([lead_of $macro_pin $captures] - $macro_lead)}] $tap $size]
        }
    }
    set nearest [lindex [lsort -real -index 0 $trials] 0 0]
    set best {}
    foreach trial [lsort -real -index 0 $trials] {
        if {[lindex $trial 0] <= $nearest + $size_tolerance
                && ($best eq "" || [lindex $trial 2] < [lindex $best 2])} {
            set best $trial
        }
    }
    lassign $best lead tap size
    $buffer_input disconnect
    $buffer_input connect $tap
    replace_cell [sta::db_inst_to_sta $buffer] sg13g2_buf_$size
    estimate_parasitics -placement

    # A tap high in the tree may be a trunk net with a small driver, whose edge at the buffer then passes the
    # clock transition limit of 0.35 ns once routed (0.37 ns on estimates was seen). Its driver grows until the
    # edge is at most 0.25 ns on estimates.
    set input_pin [sta::db_to_sta_pin $buffer_input]
    set driver [driver_of $tap]
    while {[get_property $input_pin slew_max] > 0.25 && $driver ne "NULL"
            && [regexp {^sg13g2_buf_(\d+)$} [[[$driver getInst] getMaster] getName] -> drive] && $drive < 16} {
        set larger [dict get {1 2 2 4 4 8 8 16} $drive]
        replace_cell [sta::db_inst_to_sta [$driver getInst]] sg13g2_buf_$larger
        estimate_parasitics -placement
        puts [format "clock: %s drives %s by sg13g2_buf_%d for an edge of %.3f ns" \
            [[$driver getInst] getName] [$buffer getName] $larger [get_property $input_pin slew_max]]
    }
    puts [format "clock: %s early by %.3f ns, was %.3f, from %s by sg13g2_buf_%d, %d capture registers" \
        [$macro getName] [lead_of $macro_pin $captures] $before [$tap getName] $size [llength $captures]]
}

# lead of the frame FIFO row
if {$row_buffer ne "NULL"} {
    set row_leads [lmap macro $row_macros {lead_of [sta::db_to_sta_pin [$macro findITerm A_CLK]] [capture_pins $macro]}]
    puts [format "clock: frame FIFO row early by %s ns, from %s, edge %.3f ns at the row buffer" \
        [join [lmap lead $row_leads {format %.3f $lead}] ", "] [[[$row_buffer findITerm A] getNet] getName] \
        [get_property [sta::db_to_sta_pin [$row_buffer findITerm A]] slew_max]]
}

# Branch drivers that the macro buffers left take back the size that the tree builder gave them for their own
# sinks: a largest buffer there drives a few gate clock pins at the full clock rate for nothing.
dict for {name master} $upsized_drivers {
    set inst [$block findInst $name]
    set output [$inst findITerm X]
    set feeds_macro 0
    foreach iterm [[$output getNet] getITerms] {
        if {[string match clock_macro_buffer* [[$iterm getInst] getName]]} {
            set feeds_macro 1
        }
    }
    if {!$feeds_macro && [[$inst getMaster] getName] ne $master} {
        replace_cell [sta::db_inst_to_sta $inst] $master
        puts "clock: $name feeds no macro clock buffer and takes $master again"
    }
}
estimate_parasitics -placement
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock] || [two_port $macro]} continue
    puts [format "clock: %s early by %.3f ns" [$macro getName] \
        [lead_of [sta::db_to_sta_pin [$macro findITerm A_CLK]] [capture_pins $macro]]]
}

# port budgets from the built tree
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min

# timing repair
# Hold into the SRAMs is checked at the slow corner with up to 1.1 ns of macro hold. The margin of 0.05 ns is the
# one that the repair after global routing and the ECO stage keep too; 0.1 ns here added hold cells that sign-off
# did not need (runs/power_recovery.rst).
repair_design
repair_timing -setup -setup_margin 0.05
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 0.05
puts "clock: hold repair added [expr {[llength [$block getInsts]] - $before}] cells"
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
report_clock_skew > $build_dir/cts_skew.rpt
report_clock_latency > $build_dir/cts_latency.rpt
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $build_dir/cts_hold.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $build_dir/cts_worst.rpt
set sram_inputs [get_pins -of_objects [get_cells *.u_macro] -filter "direction == input"]
report_checks -path_delay min -to $sram_inputs -group_path_count 5 -format end > $build_dir/cts_sram_hold.rpt
foreach clock {clk s_axil_aclk} {
    foreach corner $corners {
        puts [format "clock: %s mean latency %.3f ns at %s" $clock [mean_clock_arrival $clock $corner] $corner]
    }
}
report_wns
report_tns
report_worst_slack -min
report_design_area
save_stage 6_cts
