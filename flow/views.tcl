# one corner a session
# With several corners loaded, every view would take the slow corner's clock
# to output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set libraries [dict get {ss SLOW_LIB_FILES tt TYPICAL_LIB_FILES ff FAST_LIB_FILES} $corner]
foreach lib $::env($libraries) {
    read_liberty $lib
}
set_thread_count $::env(NUM_CORES)
read_db $::env(VIEW_INPUT)

# The views' constraints leave out the driving cells, since the timing model
# would fold the slow library's driver into every input arc, also at FF. The
# tree stands, so the model carries its latency.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set design [[ord::get_db_block] getName]
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
