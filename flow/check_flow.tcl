# CI holds each placed level to these: the constraints of SDC_FILE name only
# objects that exist and constrain every endpoint, every macro is placed
# legally and every supply pin is connected.
set missing {}

# queries of the constraints that find nothing are recorded, pattern by pattern
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set result [checked_QUERY {*}$args]
        set folder [file dirname [file normalize $::env(SDC_FILE)]]
        if {[file dirname [file normalize [info script]]] ne $folder} {
            return $result
        }
        if {[lsearch -glob $args -of_objects*] >= 0} {
            if {![llength $result]} {
                lappend ::missing "QUERY $args"
            }
            return $result
        }
        set skip 0
        foreach word $args {
            if {$skip} {
                set skip 0
            } elseif {$word in {-filter}} {
                set skip 1
            } elseif {[string index $word 0] ne "-"} {
                foreach pattern $word {
                    if {![llength [checked_QUERY -quiet $pattern]]} {
                        lappend ::missing "QUERY $pattern"
                    }
                }
            }
        }
        return $result
    }]
}

source flow/load.tcl
set failures {}

if {[llength $missing]} {
    lappend failures "constraints that match nothing: [join [lsort -unique $missing] {, }]"
}

# endpoints
estimate_parasitics -placement
with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
}
if {[string trim $report] ne ""} {
    lappend failures "timing checks:\n$report"
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend failures "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] leaves the core"
    }
}
with_output_to_variable report {check_placement -verbose}
if {[regexp {(?i)violat|error} $report]} {
    lappend failures "placement:\n$report"
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 5} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        with_output_to_variable report {check_power_grid -net [$net getName]}
        if {[regexp {(?i)unconnected|not connected|error} $report]} {
            lappend failures "grid of [$net getName]:\n$report"
        }
    }
}

if {[llength $failures]} {
    puts "FLOW CHECK FAIL ([file tail $::env(SDC_FILE)])"
    puts [join $failures \n]
    exit 1
}
puts "FLOW CHECK PASS ([file tail $::env(SDC_FILE)])"
