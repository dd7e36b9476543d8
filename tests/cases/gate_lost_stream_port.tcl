read_db $::env(LAYOUT_DIR)/4_global.odb
set block [ord::get_db_block]

# the stream constraints name s_axis_tlast, which the netlist no longer has
odb::dbBTerm_destroy [$block findBTerm s_axis_tlast]

write_db $::env(LAYOUT_DIR)/[file rootname [file tail [info script]]].odb
