source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.4 -offset 25.2 -spacing 6.0
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 50.4 -offset 25.2 -spacing 8.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# sram grid
# The macros bring their supplies up on Metal4, so Metal5 straps across each one join them to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 5.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# supply taps
# Five taps a rail at a tenth, three tenths, half, seven tenths and nine tenths of the width, each on the
# TopMetal2 strap of its net nearest the middle of the die.
set dbu [$block getDefUnits]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set sources [open $build_dir/power_sources.toml w]
puts $sources "\[power\]"
foreach net_name {VDD VSS} {
    set best ""
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
            set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
            if {$best eq "" || abs($y - $middle) < abs($best - $middle)} {
                set best $y
            }
        }
    }
    set taps {}
    foreach share {0.1 0.3 0.5 0.7 0.9} {
        set x [expr {[$die xMin] + $share * ([$die xMax] - [$die xMin])}]
        lappend taps [format {["TopMetal2", %.2f, %.2f]} [expr {$x / double($dbu)}] [expr {$best / double($dbu)}]]
    }
    puts $sources "sources.$net_name = \[[join $taps {, }]\]"
}
close $sources

save_stage 3_pdn
