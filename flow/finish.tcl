set ::clock_tree_built 1
source flow/corners.tcl

# database, netlist and layout
write_checkpoint_files final
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(BUILD_DIR)/final.v
# cells that may have no layout, such as macros known only by their LEF
set empty [expr {[info exists ::env(GDS_ALLOW_EMPTY)] ? $::env(GDS_ALLOW_EMPTY) : ""}]
write_layout_gds $::env(KLAYOUT_TECH) $::env(GDS_FILES) $empty $::env(BUILD_DIR)/final.gds
