# the register stage reset flop answers its clock 8 ns late, so the cleared stage changes after the next clk edge
set flop [get_cells u_reset_axil_delay.stage2*]
set_assigned_delay -cell -from [get_pins -of_objects $flop -filter "name == CLK"] -to [get_pins -of_objects $flop -filter "name == Q"] 8.0
