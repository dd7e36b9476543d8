set design $::env(DESIGN)
set handoff_dir $::env(HANDOFF_DIR)

read_db $::env(HANDOFF_DB)

# netlists
# Filler cells have supply pins only, so the netlist without supplies leaves them out.
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $handoff_dir/$design.v
write_verilog -include_pwr_gnd $handoff_dir/${design}_pg.v

# abstract
# Every layer from Metal1 to TopMetal2 is blocked over the whole die. flow/abstract_lef.py then cuts the supply
# pins down to the taps.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_WORK)/abstract.lef
