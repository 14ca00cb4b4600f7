source flow/load.tcl
source flow/athenry_odm/geometry.tcl
set_thread_count 4

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan enable
# The functional mode holds scan_en at 0. Here it is left free, so that the
# shift paths from QN to SI are timed and repaired as well.
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
# scan_en settles within a shift cycle of 10 ns and is not timed at core_clk
set_false_path -setup -from [get_ports $::env(SCAN_ENABLE)]

# enable flops beside their gates
# The scan stage made the flops anew, so each now takes the sites east of its
# gate, and the cells that the first placement put there are placed again.
set ports [instances_by_pattern {^u_port(\d+)$}]
foreach region {line port buffer} {
    foreach index [dict keys $ports] {
        set gate [gate_cell $region $index]
        place_free [enable_flop $gate] [[$gate getBBox] xMax] [[$gate getBBox] yMin] 1 1
    }
}

# port buffers
buffer_ports -inputs -outputs

# placement and repair
# Timing-driven placement repairs the design while the cells still move, and
# then dragged about a hundred of the flops beside the partitions' north pins
# across the partitions into the strip. Placement here is by wire length, and
# timing is repaired after it.
global_placement -skip_initial_place -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
source $::env(EDGE_RULE_TCL)
sharpen_edges
detailed_placement
estimate_parasitics -placement

# setup repair, threshold swaps first, then sizing, then every move
# Every move runs only while a path still fails. With none failing, that pass
# resized the whole top for margin and then buffered 4,786 nets to win the
# slack back, which only costs power (run R36).
repair_timing -setup -sequence vt_swap
repair_timing -setup -sequence {vt_swap size}
if {[sta::worst_slack -max] < 0} {
    repair_timing -setup
}
detailed_placement
check_placement
estimate_parasitics -placement

source flow/report.tcl
report_stage place $::env(PLACE_WNS_TARGETS)

# use of the top's rows, blocks left out
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set summary [open $::env(REPORT_DIR)/place_summary.txt a]
puts $summary [format "top rows %.0f um2, top cells and taps %.0f um2, %.1f%% of the rows" \
                   [area_microns $row_area] [area_microns $cell_area] [expr {100 * $cell_area / $row_area}]]
close $summary

write_checkpoint_files placed
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(BUILD_DIR)/placed.v
