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

# repair on extracted wires
set extraction [list -ext_model_file $::env(RCX_RULES)]
repair_routed_timing -hold_margin $::env(HOLD_MARGIN) -extract_args $extraction

# antennas
# The kit's LEF states no antenna rules, so this check finds nothing to repair
# unless a rule is added.
if {[check_antennas -report_file $::env(REPORT_DIR)/antennas.rpt] > 0} {
    error "route: antenna violations, see antennas.rpt"
}

# fill
# The router's checker runs again with the fill in place, and any marker or
# open stops the stage. A first pass of a level may let up to
# ROUTE_MARKER_LIMIT of them through, to reach its database and GDS.
filler_placement $::env(FILL_CELLS)
check_placement
set markers $::env(REPORT_DIR)/route_drc_filled.rpt
detailed_route -check_only -output_drc $markers
set stream [open $markers]
set report [read $stream]
close $stream
set faults [expr {[regexp -all {violation type:} $report] + [check_wiring]}]
if {[string length [string trim $report]] > 0 && $faults == 0} {
    error "route: route_drc_filled.rpt is not empty but no marker was read from it"
}
set limit [expr {[info exists ::env(ROUTE_MARKER_LIMIT)] ? $::env(ROUTE_MARKER_LIMIT) : 0}]
puts "route: $faults markers and opens after fill, $limit allowed"
if {$faults > $limit} {
    error "route: violations after fill, see route_drc_filled.rpt"
}

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_checkpoint_files routed

# reports on extracted wires, which count the cells without the fill
extract_parasitics -for_timing {*}$extraction
remove_fillers
report_stage route $::env(ROUTE_WNS_TARGETS)
report_corners route
