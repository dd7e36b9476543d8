source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# netlist queries
proc inst {name} {
    set found [$::block findInst $name]
    if {$found eq "NULL"} {
        error "eco: no cell $name"
    }
    return $found
}

proc net_of {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# the logic behind a net, past repair buffers
proc source_of {net} {
    set cell [driver_of $net]
    while {[string match sg13g2_buf_* [master_of $cell]]} {
        set cell [driver_of [net_of $cell A]]
    }
    return $cell
}

# the AND pair of an and-or cell that holds the given net, and the other pair
proc pairs_of {cell net} {
    set pairs [dict create sg13g2_a22oi_1 {{A1 A2} {B1 B2}} sg13g2_a21oi_1 {{A1 A2} {B1}}]
    if {![dict exists $pairs [master_of $cell]]} {
        error "eco: [$cell getName] is a [master_of $cell], not an and-or cell"
    }
    lassign [dict get $pairs [master_of $cell]] first second
    foreach pin $first {
        if {[net_of $cell $pin] eq $net} {
            return [list $first $second]
        }
    }
    foreach pin $second {
        if {[net_of $cell $pin] eq $net} {
            return [list $second $first]
        }
    }
    error "eco: [$cell getName] does not read [$net getName]"
}

proc partner_pin {pair pin} {
    return [lindex [lsearch -inline -all -not -exact $pair $pin] 0]
}

proc location_of {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set start_cells {}
foreach cell [$block getInsts] {
    dict set start_cells [$cell getName] [$cell getLocation]
}

# CONTROL.EXC_PORT
# The new field is written, reset and clocked as EXC_PORT is, so its flops take their controls from bit 0 of that
# field.
set exc_port [inst {u_regs.cfg_exc_port[0]$_DFFE_PP0P_}]
set exc_port_q [net_of $exc_port Q]
set load_inverter [driver_of [net_of $exc_port D]]
set load_cell [driver_of [net_of $load_inverter A]]
if {[master_of $load_inverter] ne "sg13g2_inv_1"} {
    error "eco: EXC_PORT bit 0 is not loaded through an inverter"
}
lassign [pairs_of $load_cell $exc_port_q] hold_pair write_pair
set write_enable ""
foreach pin $write_pair {
    if {[[source_of [net_of $load_cell $pin]] getName] ne {u_regs.u_axil_stage.request_wdata[4]$_DFF_PP0_}} {
        set write_enable [net_of $load_cell $pin]
    }
}
if {$write_enable eq ""} {
    error "eco: no write enable beside request_wdata\[4\] at [$load_cell getName]"
}
puts "eco: CONTROL is written when [$write_enable getName] is high"

# register group clock
# The gate's tree is walked down to its leaves. A leaf of the same polarity as EXC_PORT's, with room for three
# more sinks under the library's fanout limit of 8, clocks the new flops.
proc clock_leaves {net inversions} {
    set leaves {}
    set flops 0
    foreach iterm [loads_of $net] {
        set cell [$iterm getInst]
        set master [master_of $cell]
        if {[string match sg13g2_buf_* $master]} {
            lappend leaves {*}[clock_leaves [net_of $cell X] $inversions]
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend leaves {*}[clock_leaves [net_of $cell Y] [expr {$inversions + 1}]]
        } else {
            incr flops
        }
    }
    if {$flops} {
        lappend leaves [list $net $inversions $flops]
    }
    return $leaves
}

set gate [driver_of [net_of $exc_port CLK]]
set inversions 0
while {[master_of $gate] ne "sg13g2_slgcp_1"} {
    if {[string match sg13g2_inv_* [master_of $gate]]} {
        incr inversions
    }
    set gate [driver_of [net_of $gate A]]
}
puts "eco: register group gate [$gate getName]"

set control_place [location_of $exc_port]
set leaf ""
set best 1e12
foreach entry [clock_leaves [net_of $gate GCLK] 0] {
    lassign $entry net parity sinks
    if {$parity != $inversions || $sinks > 5} continue
    set sum_x 0
    set sum_y 0
    foreach iterm [loads_of $net] {
        lassign [location_of [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre [list [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]]
    if {[distance $centre $control_place] < $best} {
        set best [distance $centre $control_place]
        set leaf $net
        set flop_place $centre
    }
}
if {$leaf eq ""} {
    error "eco: no leaf of [$gate getName] with room for three sinks"
}
puts "eco: new flops on [$leaf getName], [expr {$best / $dbu}] um from EXC_PORT"

# core reset
# A reset net of EXC_PORT's tree with room for three more loads, nearest to the leaf's sinks.
proc reset_nets {net} {
    set nets [list $net]
    foreach iterm [loads_of $net] {
        if {[string match sg13g2_buf_* [master_of [$iterm getInst]]]} {
            lappend nets {*}[reset_nets [net_of [$iterm getInst] X]]
        }
    }
    return $nets
}

set reset_root [net_of $exc_port RESET_B]
while {[string match sg13g2_buf_* [master_of [driver_of $reset_root]]]} {
    set reset_root [net_of [driver_of $reset_root] A]
}
puts "eco: core reset from [[driver_of $reset_root] getName]"
set reset_net ""
set best 1e12
foreach net [reset_nets $reset_root] {
    if {[llength [loads_of $net]] > 5} continue
    foreach iterm [loads_of $net] {
        if {[[$iterm getMTerm] getName] eq "RESET_B" && [distance [location_of [$iterm getInst]] $flop_place] < $best} {
            set best [distance [location_of [$iterm getInst]] $flop_place]
            set reset_net $net
        }
    }
}
puts "eco: core reset taken from [$reset_net getName]"

# scan enable
# Any net that already drives a scan enable has the right polarity. For each flop the nearest one with no more
# than five loads is taken, so that repair need not split it.
set scan_enables {}
foreach net [$block getNets] {
    set loads [loads_of $net]
    if {[llength $loads] <= 5 && [lsearch -exact [lmap iterm $loads {[$iterm getMTerm] getName}] SCE] >= 0} {
        lappend scan_enables $net
    }
}

proc nearest_scan_enable {place} {
    set best 1e12
    foreach net $::scan_enables {
        foreach iterm [loads_of $net] {
            if {[[$iterm getMTerm] getName] eq "SCE" && [distance [location_of [$iterm getInst]] $place] < $best} {
                set best [distance [location_of [$iterm getInst]] $place]
                set found $net
            }
        }
    }
    set ::scan_enables [lsearch -all -inline -not -exact $::scan_enables $found]
    return $found
}

# read-back
# CONTROL is selected into the read value of bit 4 by an and-or cell beside EXC_PORT bit 0. Each of bits 10:8 of
# the read value gains that select ANDed with EXC_TC, ahead of the response register's load cell.
set read_select ""
foreach iterm [loads_of $exc_port_q] {
    set cell [$iterm getInst]
    if {$cell eq $load_cell || ![string match sg13g2_a2*oi_1 [master_of $cell]]} continue
    set pair [lindex [pairs_of $cell $exc_port_q] 0]
    set read_select [net_of $cell [partner_pin $pair [[$iterm getMTerm] getName]]]
}
if {$read_select eq ""} {
    error "eco: no read select beside EXC_PORT bit 0"
}
puts "eco: CONTROL read select [$read_select getName]"

set read_values {}
foreach bit {8 9 10} {
    set response [inst "u_regs.response_rdata\[$bit\]\$_DFFE_PP0P_"]
    set inverter [driver_of [net_of $response D]]
    set cell [driver_of [net_of $inverter A]]
    lassign [pairs_of $cell [net_of $response Q]] hold_pair load_pair
    set value_pin ""
    foreach pin $load_pair {
        if {[llength [loads_of [net_of $cell $pin]]] == 1} {
            set value_pin $pin
        }
    }
    if {$value_pin eq ""} {
        error "eco: no read value of bit $bit at [$cell getName]"
    }
    lappend read_values [list $cell $value_pin]
}

# traffic class of the result
# The action unit passes EXC_PORT into the result port through a NOR with the forward select. EXC_TC takes the
# same select into the result's class, whose logic gives 0 on every outcome that is not forwarded.
set forward ""
foreach iterm [loads_of $exc_port_q] {
    set cell [$iterm getInst]
    if {[master_of $cell] eq "sg13g2_nor2_1"} {
        set forward [net_of $cell [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
    }
}
if {$forward eq ""} {
    error "eco: no forward select beside EXC_PORT bit 0"
}
puts "eco: forward select [$forward getName]"

# result bits 106:104 of each header context hold the class
set class_sources {}
foreach bit {0 1 2} {
    set sources {}
    for {set context 0} {$context < 12} {incr context} {
        set stored [inst "u_contexts.g_context\[$context\].result_stored\[[expr {104 + $bit}]\]\$_DFF_PP0_"]
        lappend sources [source_of [net_of $stored D]]
    }
    if {[llength [lsort -unique $sources]] != 1} {
        error "eco: class bit $bit is stored from [llength [lsort -unique $sources]] sources"
    }
    lappend class_sources [lindex $sources 0]
}

# scan chains
# One new flop goes into each of the three 1,040-flop chains whose nearest clk flop lies closest to the new
# flops, right after that flop.
proc clock_port {inst} {
    set net [net_of $inst CLK]
    while {1} {
        set cell [driver_of $net]
        if {$cell eq "NULL"} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set input [expr {[master_of $cell] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
        set net [net_of $cell $input]
    }
}

set chains {}
set order [open $::env(SCAN_ORDER)]
while {[gets $order line] >= 0} {
    if {[lindex $line 0] eq "chain"} {
        dict set chains [lindex $line 1] [lrange $line 2 end]
    }
}
close $order

set candidates {}
dict for {chain members} $chains {
    set flops [lsearch -all -inline -glob [lmap member $members {master_of [inst $member]}] sg13g2_sdfrbpq_1]
    if {[llength $flops] != 1040} continue
    set best 1e12
    set after ""
    foreach member [lrange $members 0 end-1] {
        set cell [inst $member]
        if {[master_of $cell] ne "sg13g2_sdfrbpq_1" || [clock_port $cell] ne "clk"} continue
        if {[distance [location_of $cell] $flop_place] < $best} {
            set best [distance [location_of $cell] $flop_place]
            set after $member
        }
    }
    lappend candidates [list $best $chain $after]
}
set candidates [lrange [lsort -integer -index 0 $candidates] 0 2]
if {[llength $candidates] != 3} {
    error "eco: fewer than three chains of 1,040 flops"
}

# new cells
global_route -start_incremental

proc add_cell {master name} {
    set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "eco: $name not created"
    }
    lappend ::added $cell
    return $cell
}

proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    lappend ::touched $net
    return $net
}

proc join_pin {cell pin net} {
    set iterm [$cell findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend ::touched [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched $net
}

set added {}
set touched {}
set targets {}
foreach bit {0 1 2} {
    set flop [add_cell sg13g2_sdfrbpq_1 [format {u_regs.cfg_exc_tc\[%d\]$_DFFE_PP0P_} $bit]]
    set q [add_net [format {u_regs.cfg_exc_tc\[%d\]} $bit]]
    join_pin $flop Q $q
    join_pin $flop CLK $leaf
    join_pin $flop RESET_B $reset_net
    dict set targets $flop $flop_place

    # load: hold, or take request_wdata[8 + bit] on a CONTROL write
    set load [add_cell sg13g2_mux2_1 eco1_exc_tc_load_$bit]
    set d [add_net eco1_exc_tc_next_$bit]
    join_pin $load A0 $q
    join_pin $load A1 [$block findNet "u_regs.u_axil_stage.request_wdata\[[expr {8 + $bit}]\]"]
    join_pin $load S $write_enable
    join_pin $load X $d
    join_pin $flop D $d
    dict set targets $load $flop_place

    # read value, ORed with EXC_TC while CONTROL is selected
    lassign [lindex $read_values $bit] value_cell value_pin
    set read [add_cell sg13g2_a21o_1 eco1_exc_tc_read_$bit]
    set value [add_net eco1_read_value_$bit]
    join_pin $read B1 [net_of $value_cell $value_pin]
    join_pin $read A1 $read_select
    join_pin $read A2 $q
    join_pin $read X $value
    join_pin $value_cell $value_pin $value
    dict set targets $read [location_of $value_cell]

    # result class: EXC_TC where the outcome is not forwarded
    set source [lindex $class_sources $bit]
    set output [lindex [lmap iterm [$source getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set class_net [$output getNet]
    set class [add_cell sg13g2_mux2_1 eco1_exc_tc_class_$bit]
    set logic [add_net eco1_class_forwarded_$bit]
    join_pin $source [[$output getMTerm] getName] $logic
    join_pin $class A1 $logic
    join_pin $class A0 $q
    join_pin $class S $forward
    join_pin $class X $class_net
    dict set targets $class [location_of $source]

    # scan: the flop takes its successor's scan input, and the successor takes the flop
    lassign [lindex $candidates $bit] gap chain after
    set members [dict get $chains $chain]
    set position [lsearch -exact $members $after]
    set successor [inst [lindex $members [expr {$position + 1}]]]
    set scan_pin [expr {[master_of $successor] eq "sg13g2_dllrq_1" ? "D" : "SCD"}]
    join_pin $flop SCD [net_of $successor $scan_pin]
    join_pin $flop SCE [nearest_scan_enable $flop_place]
    join_pin $successor $scan_pin $q
    dict set chains $chain [linsert $members [expr {$position + 1}] [$flop getName]]
    puts "eco: [$flop getName] in chain $chain after $after, [expr {$gap / $dbu}] um from the leaf's sinks"
}

# the stitching order, written as the flow writes it, with brackets escaped
set report [open $eco_dir/scan_chains.txt w]
dict for {chain members} $chains {
    set names [lmap member $members {string map {[ \\[ ] \\]} [string map {\\ {}} $member]}]
    puts $report "chain $chain [join $names { }]"
}
close $report

# placement
# Every start cell keeps its place. Each new cell goes into the run of fill cells nearest to its target that is
# wide enough for it, and only the fill cells under it are removed.
set rows {}
foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] $row
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_cells {}
foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || [$cell getPlacementStatus] eq "NONE" || [lsearch -exact $added $cell] >= 0} continue
    set box [$cell getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend row_cells $y [list [$box xMin] [$box xMax] $cell]
    }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc is_fill {cell} {
    return [string match sg13g2_fill_* [master_of $cell]]
}

set removed_fill {}
proc place_in_fill {cell target} {
    set width [[$cell getMaster] getWidth]
    lassign $target target_x target_y
    set best ""
    set best_cost 1e15
    dict for {y row} $::rows {
        if {abs($y - $target_y) > 40 * $::row_height || ![dict exists $::row_cells $y]} continue
        set row_box [$row getBBox]
        set occupied [lsort -integer -index 0 [dict get $::row_cells $y]]
        # runs of fill and empty sites between logic cells
        set run_start [$row_box xMin]
        foreach entry [concat $occupied [list [list [$row_box xMax] [$row_box xMax] ""]]] {
            lassign $entry x0 x1 other
            if {$other ne "" && [is_fill $other]} continue
            if {$x0 - $run_start >= $width} {
                set x [expr {min(max($target_x - $width / 2, $run_start), $x0 - $width)}]
                set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $::site_width - 1) / $::site_width) * $::site_width}]
                if {$x + $width <= $x0} {
                    set cost [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $x $y $row]
                    }
                }
            }
            set run_start [expr {max($run_start, $x1)}]
        }
    }
    if {$best eq ""} {
        error "eco: no room for [$cell getName]"
    }
    lassign $best x y row
    set kept {}
    foreach entry [dict get $::row_cells $y] {
        lassign $entry x0 x1 other
        if {$x0 < $x + $width && $x1 > $x && [is_fill $other]} {
            lappend ::removed_fill [$other getName]
            odb::dbInst_destroy $other
        } else {
            lappend kept $entry
        }
    }
    dict set ::row_cells $y [concat $kept [list [list $x [expr {$x + $width}] $cell]]]
    $cell setOrient [$row getOrient]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    return [expr {$best_cost / double($::dbu)}]
}

dict for {cell target} $targets {
    set moved [place_in_fill $cell $target]
    puts [format "eco: %s placed %.1f um from its target" [$cell getName] $moved]
}
global_connect

# electrical repair
# Only the new cells and the nets that they join may change: every start cell and every other net is kept from
# repair, and the cells kept by the flow stay kept afterwards.
set kept_cells {}
foreach cell [$block getInsts] {
    if {[$cell isDoNotTouch]} {
        lappend kept_cells $cell
    } elseif {[lsearch -exact $added $cell] < 0 && ![is_fill $cell]} {
        $cell setDoNotTouch 1
    }
}
set touched [lsort -unique $touched]
set free_nets {}
foreach net $touched {
    dict set free_nets [$net getName] 1
}
set kept_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend kept_nets $net
    } elseif {![dict exists $free_nets [$net getName]] && ![$net isSpecial]} {
        $net setDoNotTouch 1
    }
}

estimate_parasitics -global_routing
repair_design -cap_margin 12 -slew_margin 12
foreach cell [$block getInsts] {
    if {![dict exists $start_cells [$cell getName]] && [lsearch -exact $added $cell] < 0} {
        lappend added $cell
        foreach iterm [$cell getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend touched [$iterm getNet]
            }
        }
        set moved [place_in_fill $cell [location_of $cell]]
        puts [format "eco: repair cell %s (%s) placed %.1f um from where repair put it" [$cell getName] [master_of $cell] $moved]
    }
}

foreach cell [$block getInsts] {
    $cell setDoNotTouch 0
}
foreach cell $kept_cells {
    $cell setDoNotTouch 1
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach net $kept_nets {
    $net setDoNotTouch 1
}
global_connect

# routing
# The wires of every net whose pins changed are routed anew, and no other.
set touched [lsort -unique $touched]
set rerouted 0
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: [llength $added] cells added, $rerouted nets to route, [llength $removed_fill] fill cells removed"
global_route -end_incremental
detailed_route -output_drc $eco_dir/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -droute_time_limit 3600

# fill
filler_placement -prefix ECO_FILL_ {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

set moved {}
foreach cell [$block getInsts] {
    set name [$cell getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [$cell getLocation]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "eco: [llength $moved] start cells moved, first [lindex $moved 0]"
}

set fill_list [open $eco_dir/removed_fill.txt w]
puts $fill_list [join [lsort $removed_fill] \n]
close $fill_list

# timing on the router's extraction, with the technology LEF's cut resistances as sign-off takes them
set lef [open $::platform/lef/sg13g2_tech.lef]
set layer ""
set cut 0
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        set cut 0
    }
}
close $lef
extract_parasitics -for_timing -ext_model_file $::platform/IHP_rcx_patterns.rules
puts [format "eco: setup %.3f ns, hold %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
report_checks -through [get_nets {u_regs.cfg_exc_tc*}] -path_delay max -format full_clock_expanded -digits 3
report_checks -through [get_nets {u_regs.cfg_exc_tc*}] -path_delay min -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $eco_dir/9_exc_tc.odb
write_def $eco_dir/9_exc_tc.def
write_verilog $eco_dir/9_exc_tc.v
