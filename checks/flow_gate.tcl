read_db $::env(GATE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# libraries of the cells and macros in the database
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $macro_masters} {
        lappend macro_masters [$master getName]
    }
}
foreach macro $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

set report [open $::env(GATE_REPORT) w]
set failures 0
proc verdict {passed text {details {}}} {
    set line [format "%-5s %s" [expr {$passed ? "ok" : "FAIL"}] $text]
    foreach detail [lrange $details 0 9] {
        append line "\n        $detail"
    }
    puts $line
    puts $::report $line
    if {!$passed} {
        incr ::failures
    }
}

# constraints
# Every warning while the constraints are read is a fault, because a query that matches nothing only warns and
# leaves its constraint out.
with_output_to_variable sdc_log {
    read_sdc $::env(SDC_FILE)
}
set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $sdc_log]
verdict [expr {[llength $warnings] == 0}] \
    "constraints of [file tail $::env(SDC_FILE)] read without a warning ([llength $warnings] warnings)" $warnings

# timing endpoints
with_output_to_variable setup_log {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
}
# An endpoint that only a set_max_delay from an input times, as at the first stage of the core reset synchronizer,
# is listed as unconstrained here, but the bound times it: it passes only if a path to it reports that bound.
set findings {}
set bounded {}
foreach line [split [string trim $setup_log] "\n"] {
    if {[regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $line]} continue
    set pin [string trim $line]
    if {[regexp {^\S+/\S+$} $pin] && [llength [get_pins -quiet $pin]] == 1} {
        with_output_to_variable path_log {
            report_checks -to [get_pins $pin] -path_delay max -format end
        }
        if {[regexp {max_delay/setup} $path_log]} {
            lappend bounded $pin
            continue
        }
    }
    if {$pin ne ""} {
        lappend findings $line
    }
}
verdict [expr {[llength $findings] == 0}] \
    "every endpoint constrained and every register clocked ([llength $bounded] bounded by set_max_delay alone: $bounded)" $findings

# supply grid
foreach net_name {VDD VSS} {
    set grid_log ""
    set grid_failed [catch {
        with_output_to_variable grid_log {
            check_power_grid -net $net_name -floorplanning
        }
    } message]
    set faults [regexp -all -inline -line {^\[(?:WARNING|ERROR) PSM-[0-9]+\].*$} $grid_log]
    if {$grid_failed} {
        lappend faults $message
    }
    verdict [expr {!$grid_failed && [llength $faults] == 0}] "supply grid of $net_name connected" $faults
}

# supply pins
set open_pins {}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict [expr {[llength $open_pins] == 0}] \
    "every supply pin on its supply net ([llength $open_pins] of $supply_pins open)" $open_pins

# macro placement
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set tracks [$block findTrackGrid [$tech findLayer Metal1]]
lassign [$tracks getGridPatternX 0] x_origin x_count x_pitch
lassign [$tracks getGridPatternY 0] y_origin y_count y_pitch
set macros {}
set outside {}
set off_grid {}
set turned {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside $name
    }
    if {([$box xMin] - $x_origin) % $x_pitch || ([$box yMin] - $y_origin) % $y_pitch} {
        lappend off_grid "$name at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}])"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        lappend turned "$name [$inst getOrient]"
    }
}
verdict [expr {[llength $outside] == 0}] "every macro inside the core ([llength $macros] macros)" $outside
verdict [expr {[llength $off_grid] == 0}] [format "every macro on the %.2f x %.2f um track grid" \
    [expr {$x_pitch / double($dbu)}] [expr {$y_pitch / double($dbu)}]] $off_grid
verdict [expr {[llength $turned] == 0}] "no macro turned by 90 degrees" $turned

# The standard cells are only globally placed here, so they are removed from this copy in memory and the legality
# check sees the macros alone.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
set placement_log ""
set placement_failed [catch {
    with_output_to_variable placement_log {
        check_placement -verbose
    }
} message]
set faults [regexp -all -inline -line {^(?:\[WARNING DPL-[0-9]+\]| ).*$} $placement_log]
verdict [expr {!$placement_failed}] "macros legal: inside the die, no overlap" $faults

puts $report "$failures failed"
close $report
puts "$failures failed"
exit [expr {$failures > 0}]
