set ::clock_tree_built 1
source flow/load.tcl
source flow/athenry_odm/geometry.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# wires
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    estimate_parasitics -placement
}

# The partitions' own insertion, from their routed reports, stands behind
# their clock pins.
set inside [dict create core_clk [partition_insertion core_clk] rx_clk [partition_insertion rx_clk]]

proc arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

# registers under each gate, through the tree's buffers
proc gated_pins {gate} {
    set pins {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend pins [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $pins
}

set name [file rootname [file tail $::env(STAGE_INPUT)]]
set report [open $::env(REPORT_DIR)/${name}_clock_budgets.txt w]
puts $report "clock arrivals at SS, rising, late derate, [expr {$routed ? {extracted} : {estimated}}] wires"
set ports [instances_by_pattern {^u_port(\d+)$}]

# segments with a budget
puts $report "\nsegment                                   arrival  budget"
set failing 0
proc segment {label value budget} {
    upvar report report failing failing
    set verdict [expr {$value <= $budget ? "" : "  over"}]
    if {$value > $budget} {
        incr failing
    }
    puts $report [format "%-40s %8.1f %7.0f%s" $label $value $budget $verdict]
}
foreach index [dict keys $ports] {
    foreach region {port buffer} {
        set gate [gate_cell $region $index]
        segment "core_clk to [$gate getName]" [arrival [$gate getName]/CLK] 150
    }
}
foreach index [dict keys $ports] {
    set port [dict get $ports $index]
    segment "core_clk to [$port getName]/core_clk" [arrival [$port getName]/core_clk] 330
}
foreach index [dict keys $ports] {
    set port [dict get $ports $index]
    segment "rx_clk$index to [$port getName]/rx_clk" [arrival [$port getName]/rx_clk] 150
}

# insertion and skew by region
# A partition counts from its pin's arrival plus its own least and greatest
# insertion. Skew is the spread of the late arrivals.
puts $report "\nregion                  sinks    first     last    skew"
set region_of {}
foreach index [dict keys $ports] {
    set port [dict get $ports $index]
    dict set region_of [$port getName]/core_clk port$index
    dict set region_of [$port getName]/rx_clk line$index
    foreach pin [gated_pins [gate_cell buffer $index]] {
        dict set region_of $pin buffer$index
    }
}
set spans {}
foreach clock $::env(CLOCK_PORTS) {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [string map {\\ ""} [get_full_name $pin]]
        set region ${clock}_free
        if {[regexp {^u_port\d+/(\w+)$} $name -> pin_name] && ![string match ${pin_name}* $clock]} {
            continue
        }
        if {[dict exists $region_of $name]} {
            set region [dict get $region_of $name]
        }
        set low [get_property $pin arrival_max_rise]
        set high $low
        if {[regexp {^u_port\d+/(\w+)$} $name -> pin_name]} {
            lassign [dict get $inside [expr {$pin_name eq "core_clk" ? "core_clk" : "rx_clk"}]] inside_first inside_last
            set low [expr {$low + $inside_first}]
            set high [expr {$high + $inside_last}]
        }
        foreach key [list $region $clock] {
            if {[dict exists $spans $key]} {
                lassign [dict get $spans $key] count first last
                dict set spans $key [list [incr count] [expr {min($first, $low)}] [expr {max($last, $high)}]]
            } else {
                dict set spans $key [list 1 $low $high]
            }
        }
    }
}
set clock_span {}
dict for {key span} $spans {
    lassign $span count first last
    if {[lsearch $::env(CLOCK_PORTS) $key] >= 0} {
        dict set clock_span $key [list $first $last]
    } else {
        puts $report [format "%-20s %8d %8.1f %8.1f %7.1f" $key $count $first $last [expr {$last - $first}]]
    }
}

puts $report "\nclock                   first     last    skew"
dict for {clock span} $clock_span {
    lassign $span first last
    puts $report [format "%-20s %8.1f %8.1f %7.1f" $clock $first $last [expr {$last - $first}]]
}
dict for {clock span} $clock_span {
    if {$clock ne "reg_clk"} {
        segment "$clock to any flop or SRAM" [lindex $span 1] 595
    }
}
segment "core_clk skew across levels" [expr {[lindex [dict get $clock_span core_clk] 1] - [lindex [dict get $clock_span core_clk] 0]}] 100
puts $report "\n$failing segments over budget"
close $report
