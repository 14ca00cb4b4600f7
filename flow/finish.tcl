set ::clock_tree_built 1
source flow/corners.tcl

# database, netlist and layout
write_checkpoint_files final
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(BUILD_DIR)/final.v
write_gds -tech $::env(KLAYOUT_TECH) -cells $::env(GDS_FILES) $::env(BUILD_DIR)/final.gds
