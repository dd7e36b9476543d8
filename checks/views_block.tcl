source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] views_ports.tcl]

read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set out [open $::env(PORT_SLACKS) w]

# reference registers of the port budgets
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pin [lindex [at_mean_arrival $name] 3]
    puts $out [format "clock %s %.6f %.6f %.6f %s" $name [get_property $pin arrival_min_rise] \
        [get_property $pin arrival_max_rise] [mean_clock_arrival $name] [get_full_name $pin]]
}

# The clock path that a port's register shares with the reference register earns a credit here that no model of
# the block can carry, so the ports are timed once more without it.
write_port_slacks $out credited
set ::sta_crpr_enabled 0
write_port_slacks $out port
puts $out end
close $out
