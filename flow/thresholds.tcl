# threshold recovery on extracted wires
# The repairs before routing swap whole cones of logic to LVT and SLVT while
# setup still fails by far, and nothing swaps them back once it is met. Every
# cell whose worst setup slack stands more than the margin and a guard above
# 0 goes back to its RVT twin, which has the same footprint, so no wire moves.
# Cells that then break the margin on a path, or leave a net slower than the
# edge limit, take their old threshold again. Clock cells, fixed cells and
# cells under dont_touch keep theirs.

proc regular_threshold_master {master} {
    if {[regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavour]} {
        return ${stem}R
    }
    return ""
}

proc cell_setup_slack {cell} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc cell_output_slew {cell} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction==output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net] {
            foreach property {slew_max_rise slew_max_fall} {
                set slew [get_property $load $property]
                if {[string is double -strict $slew] && $slew > $worst && $slew < 1e6} {
                    set worst $slew
                }
            }
        }
    }
    return $worst
}

# a cell whose output carries a clock
proc drives_clock {cell} {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} {
            return 1
        }
    }
    return 0
}

# endpoints under the margin, one path each
proc paths_under {margin} {
    return [find_timing_paths -path_delay max -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max $margin]
}

proc worst_setup_slack {} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc recover_thresholds {margin guard slew_limit report} {
    set block [ord::get_db_block]
    set under_before [llength [paths_under $margin]]
    set worst_before [worst_setup_slack]

    # swap
    set swapped [dict create]
    set kept [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set regular [regular_threshold_master $master]
        if {$regular eq ""} {
            continue
        }
        if {[$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} {
            dict incr kept "fixed or dont_touch"
            continue
        }
        set cell [get_cells -quiet [$inst getName]]
        if {$cell eq ""} {
            dict incr kept "not timed"
            continue
        }
        if {[string match ICG* $master] || [drives_clock $cell]} {
            dict incr kept "clock cell"
            continue
        }
        if {[cell_setup_slack $cell] <= $margin + $guard} {
            dict incr kept "slack within margin and guard"
            continue
        }
        dict set swapped [$inst getName] [list $cell $master]
        replace_cell $cell $regular
    }
    set tried [dict size $swapped]

    # slew
    set back_slew 0
    dict for {name entry} $swapped {
        lassign $entry cell master
        if {[cell_output_slew $cell] > $slew_limit} {
            replace_cell $cell $master
            dict unset swapped $name
            incr back_slew
        }
    }

    # setup
    # Cells on paths under the margin, cells that load the nets of such
    # paths and registers on their capture clock nets go back, round by
    # round, until no swapped cell touches one. Paths
    # that were under the margin before hold no swapped cell, since their
    # cells were not tried, but a swapped load can slow them.
    set back_setup 0
    set rounds 0
    while {1} {
        incr rounds
        set back 0
        foreach path [paths_under $margin] {
            set pins [lmap point [get_property $path points] { get_property $point pin }]
            set capture [get_cells -quiet -of_objects [get_property $path endpoint]]
            foreach pin [get_pins -quiet -of_objects $capture -filter "direction == input"] {
                if {[llength [get_property $pin clocks]]} {
                    lappend pins $pin
                }
            }
            foreach pin $pins {
                set net [get_nets -quiet -of_objects $pin]
                if {$net eq ""} {
                    continue
                }
                foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]] {
                    set name [get_full_name $cell]
                    if {[dict exists $swapped $name]} {
                        replace_cell $cell [lindex [dict get $swapped $name] 1]
                        dict unset swapped $name
                        incr back
                    }
                }
            }
        }
        incr back_setup $back
        if {$back == 0} {
            break
        }
        if {$rounds >= 20} {
            error "thresholds: swapped cells still stand on paths under the margin after $rounds rounds"
        }
    }
    # A swapped register also changes the load on its clock net, so a path
    # can lose a fraction of a picosecond without a swapped cell on it or its
    # clock leaves. The repair that follows mends that; a larger loss stops
    # the stage.
    set under_after [llength [paths_under $margin]]
    set worst_after [worst_setup_slack]
    if {$worst_after < min($margin, $worst_before) - 1.0} {
        error [format "thresholds: worst setup slack %.1f ps after the swaps, %.1f ps before" $worst_after $worst_before]
    }

    set stream [open $report w]
    puts $stream [format "threshold recovery: margin %.1f ps, guard %.1f ps, edge limit %.1f ps" $margin $guard $slew_limit]
    puts $stream [format "  cells tried %d, back for slew %d, back for setup %d in %d rounds, kept at RVT %d" \
                      $tried $back_slew $back_setup $rounds [dict size $swapped]]
    dict for {reason count} $kept {
        puts $stream [format "  not tried: %-32s %6d" $reason $count]
    }
    set flavours [dict create]
    dict for {name entry} $swapped {
        regexp {_ASAP7_75t_(\w+)$} [lindex $entry 1] -> flavour
        dict incr flavours $flavour
    }
    dict for {flavour count} $flavours {
        puts $stream [format "  from %-4s %6d" $flavour $count]
    }
    puts $stream [format "  endpoints under the margin %d before, %d after; worst setup slack %.1f ps before, %.1f ps after" \
                      $under_before $under_after $worst_before $worst_after]
    close $stream
    return [dict size $swapped]
}
