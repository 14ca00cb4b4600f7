set ::clock_tree_built 1
source flow/corners.tcl
source flow/report.tcl

# global route
# A route that ends with overflow stops the stage here.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route $::env(ROUTE_WNS_TARGETS)
report_corners global_route

# repair on global routes
global_route -start_incremental
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners global_route_repaired

# detailed route
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt
write_checkpoint_files routed

# reports on extracted wires, before the repairs of the eco stage
# The constraints are read again on these wires, as in the eco stage.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
read_constraints
report_stage route $::env(ROUTE_WNS_TARGETS)
report_corners route
