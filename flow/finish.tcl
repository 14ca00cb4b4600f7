set ::clock_tree_built 1
source flow/corners.tcl

# database, netlist and layout
write_checkpoint_files final
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(BUILD_DIR)/final.v
# cells that may have no layout, such as macros known only by their LEF
set empty {}
if {[info exists ::env(GDS_ALLOW_EMPTY)]} {
    set empty [list -allow_empty $::env(GDS_ALLOW_EMPTY)]
}
write_gds -tech $::env(KLAYOUT_TECH) -cells $::env(GDS_FILES) {*}$empty $::env(BUILD_DIR)/final.gds
