# gatesyn script; make passes the level's settings in the environment
set_thread_count $::env(NUM_CORES)

# libraries
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}

# design
set rtl_options [list -top $::env(DESIGN_NAME)]
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(VERILOG_FILES)
if {[llength $::env(SYNTH_KEEP_MODULES)]} {
    set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
}

# Registers keep their names and stay even where they are constant or equal
# to others, so that the equivalence and sign-off checks pair them with the
# RTL. --same-polarity keeps each register holding its own value.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(CLOCK_GATE_CELL)

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# inferred clock gates
# A gate's clock pin is clocked ahead of its registers by the gate and the
# buffers behind it. The layout estimate times each enable against that
# earlier edge, by the tree it counts behind the gate. A clock-gating setup
# margin does not reach the library's checks of integrated gates, here or in
# layout, so none is set.
set gating_options [list -cells $::env(CLOCK_GATE_CELL) -min_bits $::env(CLOCK_GATE_MIN_BITS) \
                        -max_bits $::env(CLOCK_GATE_MAX_BITS)]
if {[llength $::env(CLOCK_GATE_EXCEPT)]} {
    lappend gating_options -except $::env(CLOCK_GATE_EXCEPT)
}
set_clock_gating {*}$gating_options

synthesize -stages $::env(SYNTH_STAGES)

report_results > $::env(SYNTH_REPORTS)/synth_results.txt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/synth_cells.txt
report_estimate > $::env(SYNTH_REPORTS)/synth_estimate.txt
write_register_record $::env(SYNTH_REPORTS)/synth_registers.txt
write_netlist $::env(SYNTH_NETLIST)
