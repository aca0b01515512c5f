read_db $::env(RESULTS_DIR)/3_place.odb
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(PLACED_NETLIST)
