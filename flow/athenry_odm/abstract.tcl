# one corner a session
# With several corners loaded, every view would take the slow corner's clock
# to output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set libraries [dict get {ss SLOW_LIB_FILES tt TYPICAL_LIB_FILES ff FAST_LIB_FILES} $corner]
foreach lib $::env($libraries) {
    read_liberty $lib
}
set_thread_count 4
read_db $::env(VIEW_INPUT)

# The views' constraints leave out the driving cells, since the timing model
# would fold the slow library's driver into every input arc, also at FF.
read_sdc $::env(VIEW_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

set design [[ord::get_db_block] getName]
file mkdir $::env(PORT_VIEW_DIR)
write_timing_model -library_name ${design}_$corner $::env(PORT_VIEW_DIR)/${design}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(PORT_VIEW_DIR)/$design.lef
}
