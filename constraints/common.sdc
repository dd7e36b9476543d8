# clock uncertainty
# The two clock pins may differ by up to clock_pin_skew at the block's edge, so that allowance is added on top of
# the normal figures to every path between clk and s_axil_aclk, in both directions.
set clock_pin_skew 0.15
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
foreach {launch capture} {clk s_axil_aclk s_axil_aclk clk} {
    set_clock_uncertainty -setup [expr {0.25 + $clock_pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold [expr {0.05 + $clock_pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and design rules
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_max_fanout 8 [current_design]

# transition limits
# Derived in the specification (Budgets, Timing: data and clock transition) from the core period and the range of
# the Liberty tables, and tighter than the Liberty pin limits, which reach the last table point.
set_max_transition 1.07 [current_design]
set_max_transition -clock_path 0.35 [all_clocks]

# asynchronous resets
# Each reset can change at any time and reaches only the first stages of its synchronizers, at their data or clear
# pins, so it is bounded within one period of that domain instead of getting an input delay.
set_max_delay $core_reset_bound -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous input has no hold requirement
set_false_path -hold -from [get_ports rst_n]
# bounded like the core reset, within one register interface period
set_max_delay $register_reset_bound -ignore_clock_latency -from [get_ports s_axil_aresetn]
# an asynchronous input has no hold requirement
set_false_path -hold -from [get_ports s_axil_aresetn]
