source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# parasitics
# The sign-off run's own extraction is read where one exists for this layout, else the router's extraction.
set spef_dir [expr {[info exists ::env(SIGNOFF_SPEF_DIR)] ? $::env(SIGNOFF_SPEF_DIR) : ""}]
set signoff_spef 1
foreach corner $corners {
    set spef $spef_dir/[dict get $cell_corner $corner].spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $build_dir/$from.odb]} {
        set signoff_spef 0
    }
}
if {$signoff_spef} {
    foreach corner $corners {
        read_spef -corner $corner $spef_dir/[dict get $cell_corner $corner].spef
    }
    puts "eco: parasitics of the last sign-off run"
} else {
    extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
}

proc violations {} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    puts [format "eco: setup %.3f ns, hold %.3f ns, %d electrical violations" [expr {$setup * 1e9}] [expr {$hold * 1e9}] $electrical]
}

violations

# Cells that the repair leaves as they are stay locked, so only new and resized cells move.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
# Sign-off's slow corner takes 1.12 times the nominal capacitance of the rules, so the repair runs with that margin
# even where every pin passes at nominal.
repair_design -cap_margin 12 -slew_margin 12
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.05

set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } elseif {![[$inst getMaster] isBlock]} {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# wires of every net whose pins changed or moved are routed anew
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
}
puts "eco: [llength $changed] cells changed, [dict size $touched] nets rerouted"
global_route -end_incremental

repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -droute_time_limit 3600
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
violations

save_stage 8_eco
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
