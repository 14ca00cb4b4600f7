# libraries and technology
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set_thread_count $::env(NUM_CORES)
source $::env(LAYOUT_HOOKS)

# design, from the netlist or from the last checkpoint
if {[info exists ::env(STAGE_INPUT_NETLIST)]} {
    read_verilog $::env(STAGE_INPUT_NETLIST)
    link_design $::env(DESIGN_NAME)
} else {
    read_db $::env(STAGE_INPUT)
}

# constraints and wires
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
if {[llength [[ord::get_db_block] getRows]]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc write_checkpoint_files {name} {
    write_db $::env(BUILD_DIR)/$name.odb
    write_def $::env(BUILD_DIR)/$name.def
}
