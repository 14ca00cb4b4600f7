source flow/load.tcl

# scan enable
# The functional mode holds scan_en at 0. Here it is left free, so that the
# shift paths from QN to SI are timed and repaired as well.
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
# scan_en settles within a shift cycle of 10 ns and is not timed at core_clk
set_false_path -setup -from [get_ports $::env(SCAN_ENABLE)]

# port buffers
buffer_ports -inputs -outputs

# timing-driven placement and repair
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# setup repair, threshold swaps first, then sizing, then every move
repair_timing -setup -sequence vt_swap
repair_timing -setup -sequence {vt_swap size}
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

source flow/report.tcl
report_stage place $::env(PLACE_WNS_TARGETS)

write_checkpoint_files placed
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(BUILD_DIR)/placed.v
