# edges of the top's data nets
# On extracted wires the router's repair holds the top's nets to its own edge
# rule for designs among hardened blocks (113.2 ps with switching neighbours
# in release 1.3, which plain slews of about 95 ps reach), while the
# libraries allow 320 ps. On placement estimates the rule covers only the
# few nets that run into the blocks, and the sizing for area in later
# repairs weakens drivers up to the libraries' limit. The placement and tree
# stages therefore set a slew limit of their own, EDGE_SLEW_LIMIT, for every
# repair of the session. The limit stays out of the constraints, so the ECO
# stage and sign-off keep the libraries' limits.

proc edge_drive {master} {
    if {[regexp {^([A-Za-z0-9]+?)x(\d+)f?_ASAP7_75t_(\w+)$} $master -> family drive flavour]} {
        return [list $family $drive $flavour]
    }
    return {}
}

proc edge_dont_use {master} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

proc edge_net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {[string is double -strict $slew] && $slew > $worst && $slew < 1e6} {
                set worst $slew
            }
        }
    }
    return $worst
}

# signal nets with a pin over the session's slew limit
proc edge_slow_nets {} {
    with_output_to_variable text {
        report_check_types -max_slew -violators
    }
    set block [ord::get_db_block]
    set nets [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {$net eq ""} {
            continue
        }
        set db_net [$block findNet [get_full_name $net]]
        if {$db_net ne "NULL" && [$db_net getSigType] eq "SIGNAL"} {
            dict set nets [get_full_name $net] 1
        }
    }
    return [dict keys $nets]
}

# larger cells of the driver's family and threshold, smallest first
proc edge_larger_masters {master} {
    lassign [edge_drive $master] family drive flavour
    set sizes [dict create]
    foreach lib_cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$flavour] {
        set name [get_name $lib_cell]
        set other [edge_drive $name]
        if {[lindex $other 0] eq $family && [lindex $other 1] > $drive && ![edge_dont_use $name]} {
            dict set sizes $name [lindex $other 1]
        }
    }
    return [dict keys [lsort -stride 2 -index 1 -integer $sizes]]
}

# Spare cells stand fixed in their clusters, so they keep their size.
proc edge_sizable {cell} {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        return 0
    }
    return [expr {[$inst getPlacementStatus] eq "PLACED"}]
}

# drivers sized up within their family, then buffers where no size reaches
proc sharpen_edges {} {
    set limit $::env(EDGE_SLEW_LIMIT)
    set_max_transition $limit [current_design]
    set sized 0
    set left [dict create]
    foreach name [edge_slow_nets] {
        set net [get_nets $name]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        set cell [get_cells -quiet -of_objects $driver]
        if {[llength $driver] != 1 || $cell eq ""} {
            dict incr left "no driving cell"
            continue
        }
        set master [get_property $cell ref_name]
        if {[edge_drive $master] eq ""} {
            dict incr left "driven by [regsub {_ASAP7.*} $master {}]"
            continue
        }
        if {![edge_sizable $cell]} {
            dict incr left "fixed driver"
            continue
        }
        set met 0
        foreach candidate [edge_larger_masters $master] {
            replace_cell $cell $candidate
            if {[edge_net_slew $net] <= $limit} {
                set met 1
                break
            }
        }
        if {$met} {
            incr sized
        } else {
            replace_cell $cell $master
            dict incr left "[regsub {_ASAP7.*} $master {}], no size reaches"
        }
    }
    set total 0
    dict for {reason count} $left {
        incr total $count
    }
    puts "edges: limit $limit ps, $sized drivers sized up, $total nets left to repair_design"
    foreach {reason count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $left] 0 19] {
        puts [format "edges: %6d %s" $count $reason]
    }

    # repair_design also buffers nets that meet a limit narrowly, for the
    # wires that routing adds. EDGE_SLEW_LIMIT already leaves that room, so
    # repair_design runs against the higher EDGE_BUFFER_LIMIT and leaves the
    # sized nets alone.
    set_max_transition $::env(EDGE_BUFFER_LIMIT) [current_design]
    repair_design
    set_max_transition $limit [current_design]
}
