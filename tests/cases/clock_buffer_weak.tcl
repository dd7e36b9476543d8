# The clock tree buffer whose net spans the widest box takes the kit's smallest buffer, so that its net's edges
# pass the clock transition limit while the parasitics stay those of the routed layout.
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]

set chosen NULL
set widest 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [[$output getNet] getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
        - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $widest} {
        set widest $span
        set chosen $inst
    }
}
if {$chosen eq "NULL"} {
    error "no clock buffer found"
}
set was [[$chosen getMaster] getName]
$chosen swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
puts [format "clock_buffer_weak: %s (%s, a net of %.0f um half perimeter) now sg13g2_buf_1" [$chosen getName] $was \
    [expr {$widest / double([$block getDefUnits])}]]
write_db $::env(DAMAGED_DB)
