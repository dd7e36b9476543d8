# both modes in one timing graph
set flow_modes 1
source [file join [file dirname [info script]] func.sdc]

# shift tester
# In shift the tester strobes every data port against clk, so the register interface ports also get hold bounds
# against clk on top of their functional delays.
set_input_delay {*}$core_arrival -min 0.1 -add_delay $register_inputs
set_output_delay {*}$core_arrival -min 0.0 -add_delay $register_outputs
