# clocks
create_clock -name clk -period 7.14 [get_ports clk]
create_clock -name s_axil_aclk -period 14.28 [get_ports s_axil_aclk]

# mode
# The layout flow sets flow_modes and leaves both pins free, so that its repairs see the shift paths as well.
if {![info exists flow_modes]} {
    # functional mode: the reset synchronizers are in use
    set_case_analysis 0 [get_ports test_mode]
    # functional mode: flops take their data input and clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
}

set core_reset_bound 7.14
set register_reset_bound 14.28
source [file join [file dirname [info script]] common.sdc]

# loads
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid m_axis_tdest[*] m_axis_tuser[*]}]
set register_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_load 0.010 [all_outputs]
set_load 0.010 $stream_outputs
set_load 0.020 $register_outputs

# stream interfaces
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set_input_delay {*}$core_arrival -max 3.4 $stream_inputs
set_input_delay {*}$core_arrival -min 0.1 $stream_inputs
set_output_delay {*}$core_arrival -max 3.4 $stream_outputs
set_output_delay {*}$core_arrival -min 0.0 $stream_outputs

# register interface
set register_arrival [at_mean_arrival s_axil_aclk]
set_input_delay {*}$register_arrival -max 9.4 $register_inputs
set_input_delay {*}$register_arrival -min 0.1 $register_inputs
set_output_delay {*}$register_arrival -max 9.4 $register_outputs
set_output_delay {*}$register_arrival -min 0.0 $register_outputs

# scan ports
set_input_delay {*}$core_arrival -max 3.4 [get_ports {scan_in[*]}]
set_input_delay {*}$core_arrival -min 0.1 [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival -max 3.4 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {scan_out[*]}]
