read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)

set master [[ord::get_db] findMaster marabou_lse]
if {$master eq "NULL"} {
    error "$::env(VIEW_LEF) has no macro marabou_lse"
}
set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]

proc microns {box} {
    global dbu
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {$value / $dbu}] }
}

set out [open $::env(LEF_REPORT) w]
puts $out "size [format %.3f [expr {[$master getWidth] / $dbu}]] [format %.3f [expr {[$master getHeight] / $dbu}]]"
foreach mterm [$master getMTerms] {
    puts $out "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            puts $out "shape [$mterm getName] [[$box getTechLayer] getName] [microns $box]"
        }
    }
}
foreach box [$master getObstructions] {
    puts $out "obstruction [[$box getTechLayer] getName] [microns $box]"
}
puts $out end
close $out
