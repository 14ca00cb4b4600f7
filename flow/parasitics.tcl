# parasitics of the final database for the hand-off and the flat checks
# The kit has one set of extraction rules, so one SPEF serves every corner.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set_thread_count $::env(NUM_CORES)
read_db $::env(STAGE_INPUT)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUTPUT)
