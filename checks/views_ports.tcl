# worst path of a port at one side, as its clock and slack, or "- -" where nothing is timed
proc port_path {port side} {
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $side]
        set clock_end startpoint_clock
    } else {
        set paths [find_timing_paths -to $port -path_delay $side]
        set clock_end endpoint_clock
    }
    if {![llength $paths]} {
        return {- -}
    }
    set path [lindex $paths 0]
    set clock [get_property $path $clock_end]
    set clock_name [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
    return [list $clock_name [format %.6f [get_property $path slack]]]
}

# one line a port: kind, name, direction, setup clock and slack, hold clock and slack
proc write_port_slacks {out kind} {
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        puts $out [join [list $kind [get_full_name $port] [get_property $port direction] {*}[port_path $port max] {*}[port_path $port min]]]
    }
}
