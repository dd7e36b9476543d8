# stream pins in the neighbours' order, west to east
set ingress_order {}
set egress_order {}
set pin_list [open [file join $flow_dir pin_order.txt]]
foreach line [split [read $pin_list] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line edge order pin
    if {[string match s_axis_* $pin]} {
        lappend ingress_order $pin
    } else {
        lappend egress_order $pin
    }
}
close $pin_list

set_io_pin_constraint -group -order -pin_names [get_ports $ingress_order] -region bottom:[snap $margin_x 0.48]-[snap $middle 0.48]
set_io_pin_constraint -group -order -pin_names [get_ports $egress_order] -region bottom:[snap $middle 0.48]-[snap [expr {$die_width - $margin_x}] 0.48]
