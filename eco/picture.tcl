foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the ECO's cells, and the wires of their signal nets
# Names are matched as patterns, in which the escaped brackets of register names stand as single-character wildcards.
proc glob_of {name} {
    return [string map {\\ ? [ ? ] ?} $name]
}

set block [ord::get_db_block]
set list [open $::env(PICTURE_CELLS)]
set nets {}
while {[gets $list name] >= 0} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "picture: no cell $name in $::env(PICTURE_DEF)"
    }
    select -type Inst -name [glob_of $name] -highlight 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![string match clknet* [$net getName]]} {
            dict set nets [$net getName] 1
        }
    }
}
close $list
foreach name [dict keys $nets] {
    select -type Net -name [glob_of $name] -highlight 1
}

save_image -area $::env(PICTURE_AREA) -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE_PNG)
exit
