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

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: [$inst getName] has no output"
}

# the logic behind a net, past repair buffers
proc source_of {net} {
    set cell [driver_of $net]
    while {[string match sg13g2_buf_* [master_of $cell]]} {
        set cell [driver_of [net_of $cell A]]
    }
    return $cell
}

# every load of a net and of the repair buffers below it
proc loads_below {net} {
    set loads {}
    foreach iterm [loads_of $net] {
        set cell [$iterm getInst]
        if {[string match sg13g2_buf_* [master_of $cell]] && ![string match spare_* [$cell getName]]} {
            lappend loads {*}[loads_below [net_of $cell X]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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

proc um {length} {
    return [format %.1f [expr {$length / double($::dbu)}]]
}

# Sign-off applies the library's fanout limit of 8 to every net, so a net that gains a load must have room.
set fanout_limit 8
proc has_room {net {more 1}} {
    return [expr {[llength [loads_of $net]] + $more <= $::fanout_limit}]
}

# Of a set of nets that carry one signal, the one with room for a load whose driver or nearest load lies closest
# to a place, so that a new load takes the shortest branch of a repair tree.
proc nearest_branch {nets place} {
    set found ""
    set best 1e15
    foreach net [lsort -unique $nets] {
        if {![has_room $net]} continue
        set gap [distance [location_of [driver_of $net]] $place]
        foreach iterm [loads_of $net] {
            set gap [expr {min($gap, [distance [location_of [$iterm getInst]] $place])}]
        }
        if {$gap < $best} {
            set best $gap
            set found $net
        }
    }
    return $found
}

proc branches_of {net} {
    set nets [list $net]
    foreach iterm [loads_below $net] {
        lappend nets [$iterm getNet]
    }
    return $nets
}

set start_cells {}
foreach cell [$block getInsts] {
    dict set start_cells [$cell getName] [list [master_of $cell] [$cell getLocation] [$cell getOrient]]
}

# CONTROL register
# STACK_EXC is written, reset and clocked as EXC_PORT is, so its controls are read from bit 0 of that field.
set exc_port [inst {u_regs.cfg_exc_port[0]$_DFFE_PP0P_}]
set exc_port_q [net_of $exc_port Q]
set load_inverter [driver_of [net_of $exc_port D]]
if {[master_of $load_inverter] ne "sg13g2_inv_1"} {
    error "eco: EXC_PORT bit 0 is not loaded through an inverter"
}
set load_cell [driver_of [net_of $load_inverter A]]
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
set write_data [$block findNet {u_regs.u_axil_stage.request_wdata[2]}]
if {$write_data eq "NULL"} {
    error "eco: no net u_regs.u_axil_stage.request_wdata\[2\]"
}
puts "eco: CONTROL is written when [$write_enable getName] is high"

# spare groups
# A group is the set of cells named spare_GROUP_*. Each function is taken from the nearest group that still has
# one free.
set spare_cells {}
foreach cell [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_([a-z0-9]+)_([0-9]+)$} [$cell getName] -> group function index]} {
        if {$function ne "tielo" && $function ne "tiehi"} {
            dict lappend spare_cells $function $cell
        }
    }
}
set used_spares {}
proc take_spare {function place} {
    set best ""
    set best_distance 1e15
    foreach cell [dict get $::spare_cells $function] {
        if {[lsearch -exact $::used_spares $cell] >= 0} continue
        set gap [distance [location_of $cell] $place]
        if {$gap < $best_distance} {
            set best $cell
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        error "eco: no free spare $function"
    }
    lappend ::used_spares $best
    puts "eco: [$best getName] ([master_of $best]) taken as $function, [um $best_distance] um from its target"
    return $best
}

set control_place [location_of $exc_port]

# register group clock
# The gate's tree is walked down to its leaves. A leaf of the same polarity as EXC_PORT's, with room for one more
# sink, clocks the spare flop.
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
        lappend leaves [list $net $inversions]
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

proc nearest_load {net place} {
    set best 1e15
    foreach iterm [loads_of $net] {
        set best [expr {min($best, [distance [location_of [$iterm getInst]] $place])}]
    }
    return $best
}

# The spare flop and its leaf are chosen together. A clock wire to a far leaf would skew the new register against
# the rest of CONTROL, so the leaf's distance counts four times the distance to the register.
set clock_leaf ""
set best 1e15
set leaves [clock_leaves [net_of $gate GCLK] 0]
foreach cell [dict get $spare_cells flop] {
    set place [location_of $cell]
    set control_gap [distance $place $control_place]
    if {$control_gap > 400 * $dbu} continue
    foreach entry $leaves {
        lassign $entry net parity
        if {$parity != $inversions || ![has_room $net]} continue
        set gap [nearest_load $net $place]
        if {4 * $gap + $control_gap < $best} {
            set best [expr {4 * $gap + $control_gap}]
            set clock_leaf $net
            set flop $cell
            set leaf_gap $gap
        }
    }
}
if {$clock_leaf eq ""} {
    error "eco: no spare flop within 400 um of CONTROL near a leaf of [$gate getName] with room for a sink"
}
lappend used_spares $flop
set flop_place [location_of $flop]
puts "eco: [$flop getName] taken as flop, [um [distance $flop_place $control_place]] um from EXC_PORT bit 0"
puts "eco: clock from [$clock_leaf getName], [um $leaf_gap] um from its nearest sink"

# core reset
# A leaf of the core reset tree with room for one more load, nearest to the spare flop.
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
set reset_leaf ""
set best 1e15
foreach net [reset_nets $reset_root] {
    if {![has_room $net]} continue
    set resets 0
    foreach iterm [loads_of $net] {
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
            incr resets
        }
    }
    if {!$resets} continue
    set gap [nearest_load $net $flop_place]
    if {$gap < $best} {
        set best $gap
        set reset_leaf $net
    }
}
if {$reset_leaf eq ""} {
    error "eco: no core reset leaf with room for a load"
}
puts "eco: core reset from [$reset_leaf getName], [um $best] um from its nearest load"

# scan chain
# Chains 6 and 7 hold 1,040 flops, one fewer than the others. The flop follows the clk flop of those chains nearest
# to it, and takes the scan enable of that flop.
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

set best 1e15
set after ""
foreach chain {6 7} {
    set members [dict get $chains $chain]
    set flops [llength [lsearch -all -glob [lmap member $members {master_of [inst $member]}] sg13g2_sdfrbpq_1]]
    if {$flops != 1040} {
        error "eco: chain $chain holds $flops flops, not 1,040"
    }
    foreach member [lrange $members 0 end-1] {
        set cell [inst $member]
        if {[master_of $cell] ne "sg13g2_sdfrbpq_1" || [clock_port $cell] ne "clk"} continue
        set gap [distance [location_of $cell] $flop_place]
        if {$gap < $best} {
            set best $gap
            set after $member
            set scan_chain $chain
        }
    }
}
set members [dict get $chains $scan_chain]
set position [lsearch -exact $members $after]
set predecessor [inst $after]
set successor [inst [lindex $members [expr {$position + 1}]]]
set successor_pin [expr {[master_of $successor] eq "sg13g2_dllrq_1" ? "D" : "SCD"}]
set scan_enable [net_of $predecessor SCE]
if {![has_room $scan_enable]} {
    set scan_enable ""
    set best 1e15
    foreach net [lsort -unique [lmap cell [lmap member $members {inst $member}] {net_of $cell SCE}]] {
        if {$net eq "NULL" || ![has_room $net]} continue
        set gap [nearest_load $net $flop_place]
        if {$gap < $best} {
            set best $gap
            set scan_enable $net
        }
    }
}
puts "eco: chain $scan_chain after $after, [um [distance [location_of $predecessor] $flop_place]] um away"

# read-back
# CONTROL is selected into the read value by an and-or cell beside EXC_PORT bit 0. Bit 2 of the read value gains
# that select ANDed with STACK_EXC, ahead of the response register's load cell.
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

set response [inst {u_regs.response_rdata[2]$_DFFE_PP0P_}]
set response_inverter [driver_of [net_of $response D]]
set response_cell [driver_of [net_of $response_inverter A]]
lassign [pairs_of $response_cell [net_of $response Q]] hold_pair value_pair
set value_pin ""
foreach pin $value_pair {
    if {[llength [loads_of [net_of $response_cell $pin]]] == 1} {
        set value_pin $pin
    }
}
if {$value_pin eq ""} {
    error "eco: no read value of bit 2 at [$response_cell getName]"
}
puts "eco: read value of bit 2 at [$response_cell getName]/$value_pin"

# drop decision
# The result's action field is bits 115:114 of each header context's stored result, with the outcome in bits
# 113:111. Drop (2) is decided for outcomes 6 and 7, so within a drop outcome bit 0 marks a stack error, which
# becomes an exception (1) while STACK_EXC is set.
proc stored_source {bit} {
    set sources {}
    for {set context 0} {$context < 12} {incr context} {
        set stored [inst "u_contexts.g_context\[$context\].result_stored\[$bit\]\$_DFF_PP0_"]
        lappend sources [source_of [net_of $stored D]]
    }
    if {[llength [lsort -unique $sources]] != 1} {
        error "eco: result bit $bit is stored from [llength [lsort -unique $sources]] sources"
    }
    return [lindex $sources 0]
}

# The loads of a net that store the given result bit, directly or through repair buffers that feed nothing else.
# Synthesis shares the action logic with other fields, so only these loads move behind the new logic.
proc stored_loads {net bit} {
    set pattern [format {^u_contexts\.g_context\\?\[[0-9]+\\?\]\.result_stored\\?\[%d\\?\]} $bit]
    set moved {}
    foreach iterm [loads_of $net] {
        set cell [$iterm getInst]
        if {[string match sg13g2_buf_* [master_of $cell]]} {
            set below [loads_below [net_of $cell X]]
            set stored [llength [lsearch -all -regexp [lmap load $below {[$load getInst] getName}] $pattern]]
            if {$stored == [llength $below]} {
                lappend moved $iterm
            } elseif {$stored} {
                error "eco: [$cell getName] feeds result bit $bit and other logic"
            }
        } elseif {[regexp $pattern [$cell getName]] && [[$iterm getMTerm] getName] eq "D"} {
            lappend moved $iterm
        }
    }
    set count 0
    foreach iterm $moved {
        set cell [$iterm getInst]
        incr count [expr {[string match sg13g2_buf_* [master_of $cell]] ? [llength [loads_below [net_of $cell X]]] : 1}]
    }
    if {$count != 12} {
        error "eco: [$net getName] stores result bit $bit in $count contexts, not 12"
    }
    return $moved
}

set drop_source [stored_source 115]
set exception_source [stored_source 114]
set outcome_source [stored_source 111]
set drop_net [[output_of $drop_source] getNet]
set exception_net [[output_of $exception_source] getNet]
set drop_loads [stored_loads $drop_net 115]
set exception_loads [stored_loads $exception_net 114]
puts "eco: action from [$drop_source getName] and [$exception_source getName], outcome bit 0 from [$outcome_source getName]"

# outcome bit 0
# Within a drop outcome, bit 0 of the outcome equals bit 0 of the action stage's registered outcome, since a push
# that turns into a miss is never dropped. The register's output, or a net of the stored outcome bit, with room
# for one more load is taken, nearest to the drop logic.
set outcome_nets {}
foreach cell [$block getInsts] {
    if {[regexp {^u_action\.outcome_f\\?\[0\\?\]\$} [$cell getName]]} {
        lappend outcome_nets [net_of $cell Q]
    }
}
lappend outcome_nets {*}[branches_of [[output_of $outcome_source] getNet]]
set outcome_net [nearest_branch $outcome_nets [location_of $drop_source]]
if {$outcome_net eq ""} {
    error "eco: no net of outcome bit 0 with room for a load"
}
puts "eco: outcome bit 0 from [$outcome_net getName]"

# edits
# The spare cells, their tie nets and the reset tree are kept from repair. Each cell and net that is edited is
# released for the edit alone and kept again afterwards.
global_route -start_incremental

set touched {}
set released {}
proc release {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::released $object
    }
}

proc join_pin {cell pin net} {
    release $cell
    set iterm [$cell findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        release [$iterm getNet]
        lappend ::touched [$iterm getNet]
        $iterm disconnect
    }
    release $net
    $iterm connect $net
    lappend ::touched $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "eco: net $name not created"
    }
    lappend ::touched $net
    return $net
}

# STACK_EXC on the spare flop: hold, or take write data bit 2 on a CONTROL write
set stack_exc [new_net {u_regs.cfg_stack_exc}]
set load [take_spare mux2 $flop_place]
set next [new_net eco2_stack_exc_next]
join_pin $flop Q $stack_exc
join_pin $load A0 $stack_exc
# write data bit 2 runs from the register interface stage at the west edge through repair buffers, so the mux
# takes the branch nearest to it
set write_data [nearest_branch [branches_of $write_data] [location_of $load]]
if {$write_data eq ""} {
    error "eco: no branch of request_wdata\[2\] with room for a load"
}
puts "eco: write data bit 2 from [$write_data getName]"
join_pin $load A1 $write_data
join_pin $load S $write_enable
join_pin $load X $next
join_pin $flop D $next
join_pin $flop CLK $clock_leaf
join_pin $flop RESET_B $reset_leaf

# scan: the flop takes its successor's scan input, and the successor takes the flop
join_pin $flop SCD [net_of $successor $successor_pin]
join_pin $flop SCE $scan_enable
join_pin $successor $successor_pin $stack_exc
dict set chains $scan_chain [linsert $members [expr {$position + 1}] [$flop getName]]

# read value of bit 2, ORed with STACK_EXC while CONTROL is selected
set response_place [location_of $response_cell]
set read_and [take_spare and2 $response_place]
set read_or [take_spare or2 $response_place]
set selected [new_net eco2_stack_exc_selected]
set value [new_net eco2_read_value_2]
join_pin $read_and A $read_select
join_pin $read_and B $stack_exc
join_pin $read_and X $selected
join_pin $read_or A [net_of $response_cell $value_pin]
join_pin $read_or B $selected
join_pin $read_or X $value
join_pin $response_cell $value_pin $value

# action: a stack error leaves as an exception while STACK_EXC is set
#   exception_taken = outcome[0] & STACK_EXC
#   drop' = drop & !exception_taken
#   exception' = exception | (drop & exception_taken)
set action_place [location_of $drop_source]
set taken_n [take_spare nand2 $action_place]
set taken [take_spare inv $action_place]
set drop_and [take_spare and2 $action_place]
set exception_or [take_spare aoi21 $action_place]
set exception_inv [take_spare inv $action_place]
set taken_n_net [new_net eco2_exception_taken_n]
set taken_net [new_net eco2_exception_taken]
set drop_stored [new_net eco2_drop_stored]
set exception_n [new_net eco2_exception_n]
set exception_stored [new_net eco2_exception_stored]
join_pin $taken_n A $outcome_net
join_pin $taken_n B $stack_exc
join_pin $taken_n Y $taken_n_net
join_pin $taken A $taken_n_net
join_pin $taken Y $taken_net
join_pin $drop_and A $drop_net
join_pin $drop_and B $taken_n_net
join_pin $drop_and X $drop_stored
foreach iterm $drop_loads {
    join_pin [$iterm getInst] [[$iterm getMTerm] getName] $drop_stored
}
join_pin $exception_or A1 $drop_net
join_pin $exception_or A2 $taken_net
join_pin $exception_or B1 $exception_net
join_pin $exception_or Y $exception_n
join_pin $exception_inv A $exception_n
join_pin $exception_inv Y $exception_stored
foreach iterm $exception_loads {
    join_pin [$iterm getInst] [[$iterm getMTerm] getName] $exception_stored
}

# loads on the nets that gained one
foreach net [list $stack_exc $write_data $write_enable $read_select $outcome_net $drop_net $exception_net $drop_stored \
        $exception_stored $clock_leaf $reset_leaf $scan_enable] {
    if {[llength [loads_of $net]] > $fanout_limit} {
        error "eco: [$net getName] drives [llength [loads_of $net]] loads"
    }
}

# ties left without a load are kept, since no cell may be removed
foreach object $released {
    $object setDoNotTouch 1
}
foreach cell $used_spares {
    $cell setDoNotTouch 1
}
global_connect

# routing
# The wires of every net whose pins changed are routed anew. Antennas are cured by bridges on other layers alone,
# since no diode can be added.
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $used_spares] spares used, [llength $touched] nets to route"
global_route -end_incremental
detailed_route -output_drc $eco_dir/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -bridge_antennas -droute_time_limit 3600
set antennas [check_antennas -report_file $eco_dir/antennas.rpt]
puts "eco: $antennas antenna violations"

# the start cells are unchanged
set changed {}
foreach cell [$block getInsts] {
    set name [$cell getName]
    if {![dict exists $start_cells $name]} {
        lappend changed "$name added"
    } elseif {[dict get $start_cells $name] ne [list [master_of $cell] [$cell getLocation] [$cell getOrient]]} {
        lappend changed "$name changed"
    }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $start_cells]} {
    error "eco: cells added, removed, moved or resized: [lrange $changed 0 9]"
}

# the stitching order, written as the flow writes it, with brackets escaped
set report [open $eco_dir/scan_chains.txt w]
dict for {chain members} $chains {
    set names [lmap member $members {string map {[ \\[ ] \\]} [string map {\\ {}} $member]}]
    puts $report "chain $chain [join $names { }]"
}
close $report

# spares in use, which the scan, floorplan and gating checks read
set report [open $eco_dir/spares_used.txt w]
puts $report "# spare cell, function in release 2.1"
foreach cell $used_spares {
    set output [output_of $cell]
    puts $report "[$cell getName] [[$output getNet] getName]"
}
close $report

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
report_checks -through [get_nets {u_regs.cfg_stack_exc}] -path_delay max -format full_clock_expanded -fields {slew cap} -digits 3
report_checks -through [get_nets {u_regs.cfg_stack_exc}] -path_delay min -format full_clock_expanded -digits 3
report_checks -through [get_nets {eco2_drop_stored eco2_exception_stored}] -path_delay max -fields {slew cap} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $eco_dir/9_stack_exc.odb
write_def $eco_dir/9_stack_exc.def
write_verilog $eco_dir/9_stack_exc.v
