source flow/corners.tcl
source flow/report.tcl

# clock trees
# Both trees start at their pins, which the top's trunk drives. The skew bound
# keeps the tree builder from trading skew for slack, and leaves part of the
# 80 ps of each domain to routing.
# A level may build its trees by a script of its own (CTS_TREE_TCL).
estimate_parasitics -placement
if {[info exists ::env(CTS_TREE_TCL)]} {
    source $::env(CTS_TREE_TCL)
} else {
    clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) \
        -buf_list $::env(CTS_BUFFERS)
}

# port budgets
# The SDC reads the mean arrival at the port registers once the tree stands,
# so it is read again before any repair.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_corners cts_tree

# setup at SS, hold at FF
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement

report_stage cts $::env(CTS_WNS_TARGETS)
report_corners cts

write_checkpoint_files cts
