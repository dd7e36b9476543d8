# the core reset flop answers its clock 8 ns late, so the cleared registers change after the next edge
set flop [get_cells u_reset_core_delay.stage2*]
set_assigned_delay -cell -from [get_pins -of_objects $flop -filter "name == CLK"] -to [get_pins -of_objects $flop -filter "name == Q"] 8.0
