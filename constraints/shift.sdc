# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name s_axil_aclk -period 40.0 [get_ports s_axil_aclk]

# mode
# scan shift: the reset synchronizers pass the reset pins through
set_case_analysis 1 [get_ports test_mode]
# scan shift: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

set core_reset_bound 40.0
set register_reset_bound 40.0
source [file join [file dirname [info script]] common.sdc]

# loads
set_load 0.020 [all_outputs]

# tester
# The tester strobes at a quarter of the shift period on both clocks, and every data port is timed against clk.
source /opt/signoff/sdc.tcl
set data_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_axis_tready s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready scan_in[*]}]
set core_arrival [at_mean_arrival clk]
set_input_delay {*}$core_arrival -max 10.0 $data_inputs
set_input_delay {*}$core_arrival -min 0.1 $data_inputs
set_output_delay {*}$core_arrival -max 10.0 [all_outputs]
set_output_delay {*}$core_arrival -min 0.0 [all_outputs]
