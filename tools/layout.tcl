# the layout tool's own commands, behind the names that the stages in flow/ call

# tracks in step with the rows
proc align_tracks_to_rows {} {
    align_tracks
}

# Repair at every loaded corner on extracted wires. Each round routes only
# the nets that it touched, extracts again and is taken back if it lost, and
# none may leave setup below the margin.
proc repair_on_extracted_wires {hold_margin setup_margin extraction} {
    repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin -extract_args $extraction
}

# Even out the standing clock trees of a routed design. Each round reroutes
# and extracts again, and is taken back where it loses.
proc even_out_routed_clock_trees {max_skew extraction} {
    repair_clock_tree -max_skew $max_skew -extract_args $extraction
}

# opens and dangling wires that the router left
proc count_wiring_faults {} {
    return [check_wiring]
}

# stream out with the kit's layer map; cells whose names match allow_empty
# may have no layout
proc write_layout_gds {tech cells allow_empty output} {
    set empty {}
    if {$allow_empty ne ""} {
        set empty [list -allow_empty $allow_empty]
    }
    write_gds -tech $tech -cells $cells {*}$empty $output
}
