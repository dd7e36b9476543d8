source [file join [file dirname [info script]] views_ports.tcl]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]

# The kit's cells give the driving cell of the constraints, and the model stands for the whole block.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corner $::env(CORNER)].lib
read_liberty $::env(MODEL_LIB)
read_verilog $::env(WRAPPER)
link_design marabou_lse_wrapper
if {[get_property [get_cells u_block] ref_name] ne "marabou_lse" || ![llength [get_lib_cells -quiet */marabou_lse]]} {
    error "the wrapper's block is not linked to the timing model"
}

read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set out [open $::env(PORT_SLACKS) w]
write_port_slacks $out port
puts $out end
close $out
