source flow/athenry_odm/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
        continue
    }
    foreach pin $::env(SRAM_CLOCK_PINS) {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend sram_clocks $iterm $net
        $iterm disconnect
    }
}

# trees from the clock ports, over the inferred gates' subtrees
# Built from the ports alone, the tree counts the partitions' own insertion
# behind the regional gates. Built from the ports and the regional gates'
# outputs as separate nets, it did not: the free rx_clk registers came
# 140 ps before the partitions' line side and the regional gates 277 ps
# after the port.
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) \
    -buf_list $::env(CTS_BUFFERS)

# regional gates within their budget
# The tree builder balances a short gated branch by clocking its gate late,
# which the enable path cannot afford. Such a gate moves up to the root
# buffer's net, and buffers behind its output make up the delay it skipped.
proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc pin_arrival {inst pin} {
    get_property [get_pins [$inst getName]/$pin] arrival_max_rise
}

estimate_parasitics -placement
set gate_log [open $::env(REPORT_DIR)/gate_moves.txt w]
set moves {}
foreach region {port buffer} {
    foreach index {0 1 2 3} {
        set gate [gate_cell $region $index]
        set before [pin_arrival $gate CLK]
        if {$before <= $::env(GATE_ARRIVAL_TARGET)} {
            continue
        }
        # nets from the gate's clock pin up to the port
        set nets {}
        set net [[$gate findITerm CLK] getNet]
        while {1} {
            set nets [linsert $nets 0 $net]
            set driver [net_driver_inst $net]
            if {$driver eq ""} {
                break
            }
            set input ""
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set input $iterm
                }
            }
            set net [$input getNet]
        }
        set reference ""
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                set reference "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                break
            }
        }
        lappend moves $gate [lindex $nets 1] $before $reference [get_property [get_pins $reference] arrival_max_rise]
    }
}
foreach {gate target before reference reference_before} $moves {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $target
}
estimate_parasitics -placement
set master [lindex $::env(CTS_BUFFERS) 1]
foreach {gate target before reference reference_before} $moves {
    set after [pin_arrival $gate CLK]
    set output [[$gate findITerm GCLK] getNet]
    set location [list [microns [[$gate getBBox] xMax]] [microns [[$gate getBBox] yMin]]]
    set count 0
    while {$count < 12} {
        set short [expr {$reference_before - [get_property [get_pins $reference] arrival_max_rise]}]
        if {$short < $::env(GATE_STAGE_DELAY) / 2.0} {
            break
        }
        insert_buffer -net [$output getName] -buffer_cell $master -location $location \
            -buffer_name [$gate getName]_delay -net_name [$gate getName]_delay
        incr count
        estimate_parasitics -placement
    }
    puts $gate_log [format "%s moved from %.1f to %.1f ps on %s, %d buffers behind it, %s %.1f ps late of %.1f" \
                        [$gate getName] $before $after [$target getName] $count $reference \
                        [expr {-$short}] $reference_before]
}
close $gate_log
estimate_parasitics -placement

# free line-side registers against the partition's line side
# The tree builder balances the top's free rx_clk registers against the line
# gate's branch as if the partition's registers were at its greatest
# insertion, so they came about 35 ps after the partition's line-side
# registers, with which they share the line inputs' budget. That budget's
# hold counts from the mean arrival of the whole domain, which the
# partition's registers make, while the free registers have over 90 ps of
# setup to spare. Their tree therefore loses levels while that brings their
# mean arrival nearer the partition's least line-side insertion.
proc buffer_input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc free_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^BUF} $master]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {![regexp {^ICG} $master] && ![[[$iterm getInst] getMaster] isBlock]} {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc mean_sink_arrival {leaves} {
    set total 0.0
    set count 0
    foreach net $leaves {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set pin [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
            incr count
        }
    }
    expr {$total / $count}
}

estimate_parasitics -placement
set least [lindex [partition_insertion rx_clk] 0]
set free_log [open $::env(REPORT_DIR)/free_line_registers.txt w]
foreach port [dict keys [instances_by_pattern {^u_port(\d+)$}]] {
    set clock_net [[$block findBTerm rx_clk$port] getNet]
    set target [expr {[get_property [get_pins u_port$port/rx_clk] arrival_max_rise] + $least}]
    set leaves [free_leaves $clock_net]
    set before [mean_sink_arrival $leaves]
    set mean $before
    set levels 0
    while {1} {
        # the nets that drive the leaf buffers, and the nets above them
        set parents {}
        foreach leaf $leaves {
            set driver [[net_driver_inst $leaf] getName]
            set parent [buffer_input_net [$block findInst $driver]]
            if {$parent eq "" || $parent eq $clock_net} {
                set parents {}
                break
            }
            dict set parents [$parent getName] $parent
        }
        if {![dict size $parents]} {
            break
        }
        # the delay of the level that would go
        set step 0.0
        dict for {name parent} $parents {
            set skipped [net_driver_inst $parent]
            set load ""
            foreach iterm [$parent getITerms] {
                if {[$iterm isInputSignal]} {
                    set load $iterm
                }
            }
            set step [expr {max($step, [pin_arrival [$load getInst] [[$load getMTerm] getName]] - [pin_arrival $skipped A])}]
        }
        if {abs($mean - $step - $target) >= abs($mean - $target)} {
            break
        }
        dict for {name parent} $parents {
            set skipped [net_driver_inst $parent]
            set above [buffer_input_net $skipped]
            foreach iterm [$parent getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $above
                }
            }
            odb::dbInst_destroy $skipped
            odb::dbNet_destroy $parent
        }
        estimate_parasitics -placement
        set leaves [free_leaves $clock_net]
        set mean [mean_sink_arrival $leaves]
        incr levels
    }
    puts $free_log [format "rx_clk%s: free registers %.1f ps, now %.1f ps after %d levels removed, partition's least line side %.1f ps" \
                        $port $before $mean $levels $target]
}
close $free_log

# the nets under a clock net that drive registers, through the tree's buffers
# A net that drives only inferred gates is clocked early for their subtrees,
# so it is no leaf.
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set leaf 0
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
            } elseif {![string match $::env(CLOCK_GATE_PATTERN) [[$inst getMaster] getName]]} {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# SRAM clock pins
# Each macro's two clock pins get a buffer of their own, driven from the net
# one level above the nearest leaf of their region's register tree. The pins
# load 25 fF each, so hung on the leaf itself they came 50 to 80 ps after its
# flops, and the largest clock buffer keeps their own stage near one leaf
# buffer's delay.
set hung [open $::env(REPORT_DIR)/sram_clock_pins.txt w]
set buffer_master [find_master [lindex $::env(CTS_BUFFERS) end]]
set macro_roots {}
foreach {iterm root} $sram_clocks {
    dict lappend macro_roots [$iterm getInst] $iterm $root
}
set root_leaves {}
foreach root [lsort -unique [lmap {iterm root} $sram_clocks {set root}]] {
    dict set root_leaves $root [leaf_nets $root]
}
dict for {macro pins} $macro_roots {
    lassign $pins first_pin root
    set x [[$first_pin getBBox] xCenter]
    set y [[$first_pin getBBox] yCenter]
    set best ""
    set best_distance ""
    foreach leaf [dict get $root_leaves $root] {
        set driver [net_driver $leaf]
        if {$driver eq ""} {
            continue
        }
        set box [$driver getBBox]
        set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set leaf_buffer [[net_driver $best] getInst]
    set parent ""
    foreach input [$leaf_buffer getITerms] {
        if {[$input isInputSignal]} {
            set parent [$input getNet]
        }
    }
    set name [$macro getName]_clock
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $parent
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    foreach {iterm root} $pins {
        $iterm connect $net
    }
    set box [$macro getBBox]
    set gap [dbu 1.0]
    if {[$macro getOrient] eq "MY"} {
        set buffer_x [expr {[$box xMax] + $gap}]
    } else {
        set buffer_x [expr {[$box xMin] - $gap - [$buffer_master getWidth]}]
    }
    $buffer setLocation $buffer_x [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    puts $hung [format "%s: %s on %s, above leaf %s %.1f um away" [$macro getName] $name \
                    [$parent getName] [$best getName] [microns $best_distance]]
}
close $hung
global_connect
estimate_parasitics -placement

# partition clock pins together
# Each partition's earliest flop comes a fixed time after its core_clk pin,
# so skew across the levels follows the spread of the four pins. Buffers go
# in front of the pins, behind their gates. A buffer at the gate itself made
# the pin earlier, as it took the long trunk wire off the gate. The smallest
# step is one buffer of 11 to 19 ps, so the earlier pins cannot always be
# brought to the latest alone. Each round therefore times every buffer of
# the list in front of every pin, and takes for each pin none, one or two of
# them, adding their delays, so that the four pins end within the window,
# then earliest, since every ps that the latest pin gains moves the
# partitions' flops away from the top's early registers, and then with the
# fewest buffers. Every spread inside the window counts alike: asking for 2 ps
# less than the window, with steps of 22 ps and more, put a buffer in front of
# every pin and made all four 23 to 66 ps later (run R37). The stage stops if
# the pins end further apart than the window.
proc partition_pin_arrivals {} {
    set arrivals {}
    foreach index [lsort -integer [dict keys [instances_by_pattern {^u_port(\d+)$}]]] {
        dict set arrivals $index [get_property [get_pins u_port$index/core_clk] arrival_max_rise]
    }
    return $arrivals
}

proc take_out_buffer {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

proc put_buffer_in_front {index master} {
    set pin [[[ord::get_db_block] findInst u_port$index] findITerm core_clk]
    set box [$pin getBBox]
    set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {[$box yMax] + [dbu 2.0]}]]]
    insert_buffer -net [[$pin getNet] getName] -buffer_cell $master -location $location \
        -buffer_name u_port${index}_clock_balance -net_name u_port${index}_clock_balance
    estimate_parasitics -placement
    return $pin
}

# spread first, then the latest arrival, then buffers
proc score_before {score other} {
    foreach value $score value_other $other {
        if {$value < $value_other} {
            return 1
        }
        if {$value > $value_other} {
            return 0
        }
    }
    return 0
}

# each pin's choices: no buffer, one, or two, with their added delay
proc pin_choices {index arrival} {
    set single {}
    foreach master $::env(PIN_BALANCE_BUFFERS) {
        set pin [put_buffer_in_front $index $master]
        dict set single $master [expr {[dict get [partition_pin_arrivals] $index] - $arrival}]
        take_out_buffer [net_driver_inst [$pin getNet]]
        estimate_parasitics -placement
    }
    set choices [list [list 0.0 {}]]
    set masters [dict keys $single]
    foreach first $masters {
        lappend choices [list [dict get $single $first] [list $first]]
        foreach second [lrange $masters [lsearch $masters $first] end] {
            lappend choices [list [expr {[dict get $single $first] + [dict get $single $second]}] [list $first $second]]
        }
    }
    return $choices
}

estimate_parasitics -placement
set window $::env(PIN_BALANCE_WINDOW)
set before [partition_pin_arrivals]
set balance_log [open $::env(REPORT_DIR)/partition_pins.txt w]
set added {}
for {set round 1} {$round <= 3} {incr round} {
    set arrivals [partition_pin_arrivals]
    set spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
    puts $balance_log [format "round %d: %s, spread %.1f ps" $round \
                           [join [lmap {index arrival} $arrivals {format "u_port%s %.1f" $index $arrival}] {, }] $spread]
    if {$spread <= $window} {
        break
    }
    set options {}
    dict for {index arrival} $arrivals {
        dict set options $index [pin_choices $index $arrival]
    }
    set best {}
    set indices [dict keys $arrivals]
    foreach c0 [dict get $options [lindex $indices 0]] {
        foreach c1 [dict get $options [lindex $indices 1]] {
            foreach c2 [dict get $options [lindex $indices 2]] {
                foreach c3 [dict get $options [lindex $indices 3]] {
                    set ends {}
                    set count 0
                    foreach index $indices choice [list $c0 $c1 $c2 $c3] {
                        lappend ends [expr {[dict get $arrivals $index] + [lindex $choice 0]}]
                        incr count [llength [lindex $choice 1]]
                    }
                    set score [list [expr {round(max([tcl::mathfunc::max {*}$ends] - [tcl::mathfunc::min {*}$ends], $window))}] \
                                   [expr {round([tcl::mathfunc::max {*}$ends])}] $count]
                    if {![llength $best] || [score_before $score [lindex $best 0]]} {
                        set best [list $score [list $c0 $c1 $c2 $c3]]
                    }
                }
            }
        }
    }
    if {[lindex $best 0 2] == 0} {
        break
    }
    foreach index $indices choice [lindex $best 1] {
        foreach master [lindex $choice 1] {
            put_buffer_in_front $index $master
            dict lappend added $index $master
        }
    }
}
set after [partition_pin_arrivals]
dict for {index arrival} $before {
    puts $balance_log [format "u_port%s/core_clk %.1f ps, now %.1f ps, %s" $index $arrival [dict get $after $index] \
                           [expr {[dict exists $added $index] ? "behind [join [dict get $added $index] {, }]" : "nothing added"}]]
}
set spread [expr {[tcl::mathfunc::max {*}[dict values $after]] - [tcl::mathfunc::min {*}[dict values $after]]}]
puts $balance_log [format "partition pins %.1f to %.1f ps, spread %.1f ps (window %s ps)" \
                       [tcl::mathfunc::min {*}[dict values $after]] [tcl::mathfunc::max {*}[dict values $after]] \
                       $spread $window]

# the top's own core_clk sinks beside them, since a late top register moves
# the skew across the levels as much as a late pin
set sinks {}
foreach sink [all_registers -clock core_clk -clock_pins] {
    if {[string match u_port* [get_full_name $sink]]} {
        continue
    }
    set arrival [get_property $sink arrival_max_rise]
    if {[string is double -strict $arrival]} {
        lappend sinks $arrival
    }
}
puts $balance_log [format "top core_clk sinks %d, %.1f to %.1f ps" [llength $sinks] \
                       [tcl::mathfunc::min {*}$sinks] [tcl::mathfunc::max {*}$sinks]]
close $balance_log
if {$spread > $window} {
    error "clock tree: partition core_clk pins end $spread ps apart, over the $window ps window"
}
