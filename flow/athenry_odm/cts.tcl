source flow/corners.tcl
source flow/report.tcl

# clock trees
# The inferred gates' subtrees come first, then the top's trunk and region
# trees by its own script (CTS_TREE_TCL). The skew bound keeps the tree
# builder from trading skew for slack, and leaves part of the 80 ps of each
# domain to routing.
estimate_parasitics -placement

# subtrees behind the inferred gates
# Each inferred gate's subtree is built first. The tree above it then counts
# the delay behind the gate and clocks the gate's pin that much earlier, so
# that the gated and free flops of a region arrive together.
proc inferred_gate_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $::env(CLOCK_GATE_PATTERN) [[$inst getMaster] getName]]
            || [string match $::env(REGIONAL_GATE_PATTERN) [$inst getName]]} {
            continue
        }
        lappend nets [[[$inst findITerm GCLK] getNet] getName]
    }
    return $nets
}

set gate_nets [inferred_gate_nets]
puts "cts: subtrees behind [llength $gate_nets] inferred gates"
clock_tree_synthesis -clk_nets $gate_nets -max_skew $::env(CTS_MAX_SKEW) \
    -max_slew $::env(CTS_MAX_SLEW) -buf_list $::env(CTS_BUFFERS)

source $::env(CTS_TREE_TCL)

# port budgets
# The SDC reads the mean arrival at the port registers once the tree stands,
# so it is read again before any repair.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_corners cts_tree

# a level's own limits for the repair
if {[info exists ::env(EDGE_RULE_TCL)]} {
    source $::env(EDGE_RULE_TCL)
    sharpen_edges
    detailed_placement
    estimate_parasitics -placement
}

# setup at SS, hold at FF
# Setup is repaired only while a path fails. With none failing, the repair
# still works toward its own allowance for the wires to come, and at the top
# that buffered 4,731 nets for paths that met (run R37).
if {[sta::worst_slack -max] < 0} {
    repair_timing -setup
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement

report_stage cts $::env(CTS_WNS_TARGETS)
report_corners cts

write_checkpoint_files cts
