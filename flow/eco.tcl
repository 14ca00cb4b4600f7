set ::clock_tree_built 1
source flow/corners.tcl
source flow/report.tcl

# cells by master and a signature of each signal net's wire
proc layout_state {} {
    set cells [dict create]
    set wires [dict create]
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [[$inst getMaster] getName]
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set wires [$net getName] none
        } else {
            dict set wires [$net getName] "[$wire getLength] [$wire length]"
        }
    }
    return [list $cells $wires]
}

# setup and hold lines of a corner summary
proc corner_lines {stage} {
    set stream [open $::env(REPORT_DIR)/${stage}_corners.txt]
    set lines {}
    foreach line [split [read $stream] \n] {
        if {[regexp {^(ss|ff) +\S+ +(setup|hold)} $line]} {
            lappend lines $line
        }
    }
    close $stream
    return $lines
}

# slack and hold at each corner on extracted wires, before the repair
# The port budgets take the reference register that the SDC finds when it is
# read, so the constraints are read again on the extracted wires, as sign-off
# reads them.
set extraction [list -ext_model_file $::env(RCX_RULES)]
extract_parasitics -for_timing {*}$extraction
read_constraints
report_corners eco_before
lassign [layout_state] cells_before wires_before

# clock trees on extracted wires
# The tree stage judges the top's trees on placement estimates, which read
# its long trunk nets slower than extraction does, so its regions and the
# partition pins drift apart once routed. A level that sets ECO_CLOCK_SKEW
# has its trees evened out here first, and the constraints are read again,
# since the port budgets' reference registers move with the tree.
if {$::env(ECO_CLOCK_SKEW) ne ""} {
    even_out_routed_clock_trees $::env(ECO_CLOCK_SKEW) $extraction
    extract_parasitics -for_timing {*}$extraction
    read_constraints
    report_corners eco_clock
}

# thresholds
if {$::env(ECO_THRESHOLD_GUARD) ne ""} {
    source flow/thresholds.tcl
    recover_thresholds $::env(ECO_SETUP_MARGIN) $::env(ECO_THRESHOLD_GUARD) \
        $::env(EDGE_SLEW_LIMIT) $::env(REPORT_DIR)/eco_thresholds.txt
}

# repair
repair_on_extracted_wires $::env(HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) $extraction
lassign [layout_state] cells_after wires_after

# antennas
# The kit's LEF states no antenna rules, so this check finds nothing to repair
# unless a rule is added.
if {[check_antennas -report_file $::env(REPORT_DIR)/antennas.rpt] > 0} {
    error "eco: antenna violations, see antennas.rpt"
}

# fill
# The router's checker runs again with the fill in place, and any marker or
# open stops the stage.
filler_placement $::env(FILL_CELLS)
check_placement
set markers $::env(REPORT_DIR)/route_drc_filled.rpt
detailed_route -check_only -output_drc $markers
set stream [open $markers]
set report [read $stream]
close $stream
set faults [expr {[regexp -all {violation type:} $report] + [count_wiring_faults]}]
if {[string length [string trim $report]] > 0 && $faults == 0} {
    error "eco: route_drc_filled.rpt is not empty but no marker was read from it"
}
puts "eco: $faults markers and opens after fill"
if {$faults > 0} {
    error "eco: violations after fill, see route_drc_filled.rpt"
}

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_checkpoint_files eco

# reports on extracted wires, which count the cells without the fill
extract_parasitics -for_timing {*}$extraction
read_constraints
remove_fillers
report_stage eco $::env(ROUTE_WNS_TARGETS)
report_corners eco

# what the repair changed
set added {}
set resized {}
set removed {}
dict for {name master} $cells_after {
    if {![dict exists $cells_before $name]} {
        dict lappend added $master $name
    } elseif {[dict get $cells_before $name] ne $master} {
        dict lappend resized "[dict get $cells_before $name] $master" $name
    }
}
dict for {name master} $cells_before {
    if {![dict exists $cells_after $name]} {
        dict lappend removed $master $name
    }
}
set rerouted 0
dict for {name signature} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} {
        incr rerouted
    }
}
proc group_size {groups} {
    set total 0
    dict for {key names} $groups {
        incr total [llength $names]
    }
    return $total
}

set changes [open $::env(REPORT_DIR)/eco_changes.txt w]
puts $changes "corner clock check, before the repair"
puts $changes [join [corner_lines eco_before] \n]
puts $changes "corner clock check, after the repair"
puts $changes [join [corner_lines eco] \n]
puts $changes [format "cells added %d, resized %d, removed %d; nets rerouted %d of %d" \
                   [group_size $added] [group_size $resized] [group_size $removed] \
                   $rerouted [dict size $wires_after]]
foreach {title groups} [list added $added resized $resized removed $removed] {
    dict for {key names} $groups {
        puts $changes [format "  %-8s %-40s %5d" $title $key [llength $names]]
    }
}
close $changes

# edge buffers
# The repair buffers nets into or over hardened blocks for the router's own
# edge rule (the load_slew cells), which no sign-off limit asks for. Each
# costs its delay on the paths through it, so every such path must still
# meet setup at the period that the layout is built for.
set edge_names {}
dict for {master names} $added {
    foreach name $names {
        if {[string match load_slew* $name]} {
            lappend edge_names $name
        }
    }
}
set edge_delays {}
set edge_worst {}
set edge_failing {}
foreach name $edge_names {
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set delay 0.0
    foreach edge {rise fall} {
        set late [get_property $output arrival_max_$edge]
        set early [get_property $input arrival_max_$edge]
        if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e6 && abs($early) < 1e6} {
            set delay [expr {max($delay, $late - $early)}]
        }
    }
    set slack [get_property $output slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        continue
    }
    lappend edge_delays $delay
    if {$edge_worst eq "" || $slack < $edge_worst} {
        set edge_worst $slack
    }
    if {$slack < 0} {
        lappend edge_failing $name
    }
}
set edges [open $::env(REPORT_DIR)/eco_edge_buffers.txt w]
if {[llength $edge_delays]} {
    puts $edges [format "edge buffers %d, %d timed, delay mean %.1f ps, largest %.1f ps, worst setup slack through one %.1f ps, %d on failing paths" \
                     [llength $edge_names] [llength $edge_delays] [expr {[tcl::mathop::+ {*}$edge_delays] / [llength $edge_delays]}] \
                     [tcl::mathfunc::max {*}$edge_delays] $edge_worst [llength $edge_failing]]
} else {
    puts $edges "edge buffers [llength $edge_names], none timed"
}
close $edges
if {[llength $edge_failing]} {
    error "eco: [llength $edge_failing] edge buffers sit on paths that miss setup, such as [lindex $edge_failing 0]"
}

# every changed cell by name
set cells [open $::env(REPORT_DIR)/eco_cells.txt w]
foreach {title groups} [list added $added resized $resized removed $removed] {
    dict for {key names} $groups {
        foreach name [lsort $names] {
            puts $cells "$title $name $key"
        }
    }
}
close $cells
