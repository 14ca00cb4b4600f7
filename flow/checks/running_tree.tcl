# The part of a clock tree that runs while every regional gate is off: the
# buffers reached from the clock port through buffers alone, at a stage with
# a tree (cts.odb or later). For each buffer the report gives its master,
# depth, sinks and output net, and the power that it draws at the typical
# corner on placement estimates as the tree stage makes them, with the
# clock's own activity on every pin.
# A report that compares two trees, not a check. It stops on any step that
# fails and on a tree with no buffer.
proc give_up {text} {
    puts "FAIL running-tree $::env(DESIGN_NAME): $text"
    exit 1
}

proc must {what script} {
    if {[catch {uplevel 1 $script} message]} {
        give_up "cannot $what: $message"
    }
}

# libraries, database and constraints
# The constraints set globals of their own, so the report's names are set
# after them.
must "read the technology" { read_lef $::env(TECH_LEF) }
foreach lef [concat $::env(SC_LEF) $::env(TREE_LEFS)] {
    must "read $lef" { read_lef $lef }
}
foreach lib $::env(TREE_LIBS) {
    must "read the library $lib" { read_liberty $lib }
}
if {![file exists $::env(TREE_INPUT)]} {
    give_up "$::env(TREE_INPUT) is missing"
}
must "read $::env(TREE_INPUT)" { read_db $::env(TREE_INPUT) }
must "read the constraints $::env(SDC_FILE)" { read_sdc $::env(SDC_FILE) }
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

set design $::env(DESIGN_NAME)
set clock $::env(TREE_CLOCK)
set free_branch_spare $::env(TREE_SPARE_PATTERN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_prefix [string trimright $::env(REGIONAL_GATE_PATTERN) *]
set port [$block findBTerm $clock]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    give_up "no port $clock"
}

proc is_buffer {inst} {
    regexp {^BUF} [[$inst getMaster] getName]
}

proc sink_kind {inst} {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[string match $::free_branch_spare $name]} {
        return spare
    } elseif {[string first $::gate_prefix $name] == 0 && [$master findMTerm GCLK] ne "NULL"} {
        return regional
    } elseif {[string match $::env(CLOCK_GATE_PATTERN) [$master getName]]} {
        return inferred
    } elseif {[$master isBlock]} {
        return block
    } elseif {[$master isSequential]} {
        return flop
    }
    return other
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# walk from the port through buffers
# Each buffer's entry: depth, net, and its direct loads by kind.
set running {}
set pending [list [list [$port getNet] 0]]
set port_loads {}
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net depth
    set kinds {}
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set output [output_net $inst]
            dict set running [$inst getName] [list [expr {$depth + 1}] $output]
            if {$output ne "NULL"} {
                lappend pending [list $output [expr {$depth + 1}]]
            }
            dict incr kinds buffer
        } else {
            dict incr kinds [sink_kind $inst]
        }
    }
    if {$depth == 0} {
        set port_loads $kinds
    }
}
if {![dict size $running]} {
    give_up "no buffer on the $clock tree of $::env(TREE_INPUT)"
}

# sinks below each buffer, leaves first
proc sinks_below {name} {
    if {[dict exists $::below $name]} {
        return [dict get $::below $name]
    }
    set counts {}
    lassign [dict get $::running $name] depth net
    if {$net ne "NULL"} {
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {[dict exists $::running [$inst getName]]} {
                dict for {kind count} [sinks_below [$inst getName]] {
                    dict incr counts $kind $count
                }
            } else {
                dict incr counts [sink_kind $inst]
            }
        }
    }
    dict set ::below $name $counts
    return $counts
}
set below {}

# power of the running buffers
with_output_to_variable listed { report_power -instances [get_cells [dict keys $running]] -digits 8 }
set power {}
foreach text [split $listed \n] {
    if {[llength $text] == 5 && [string is double -strict [lindex $text 3]]} {
        dict set power [lindex $text 4] [lmap value [lrange $text 0 3] { expr {1e3 * $value} }]
    }
}
if {[dict size $power] != [dict size $running]} {
    give_up "the power report lists [dict size $power] of [dict size $running] running buffers"
}

proc net_caps {net} {
    set sta_net [get_nets [$net getName]]
    list [expr {1e15 * [$sta_net capacitance [sta::cmd_corner] max]}] \
        [expr {1e15 * [$sta_net wire_capacitance [sta::cmd_corner] max]}]
}

# report
set out [open $::env(TREE_REPORT) w]
puts $out "running $clock tree of $::env(TREE_INPUT)"
puts $out "typical corner, placement estimates, $clock at [get_property [get_clocks $clock] period] ps"
puts $out ""
puts $out "buffers"
puts $out [format "  %-32s %-22s %5s %7s %6s %6s %6s %6s %7s %7s %9s %9s %9s" \
               buffer master depth buffers sinks spare flops gates cap_fF wire_fF internal switching total_mW]
set masters {}
set levels {}
set total_cap 0.0
set total_wire 0.0
set leaves 0
set leaf_sinks 0
set spare_only 0
foreach name [lsort -dictionary [dict keys $running]] {
    lassign [dict get $running $name] depth net
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set counts [sinks_below $name]
    set sinks [tcl::mathop::+ 0 {*}[dict values $counts]]
    set spare [expr {[dict exists $counts spare] ? [dict get $counts spare] : 0}]
    set flops [expr {[dict exists $counts flop] ? [dict get $counts flop] : 0}]
    set gates 0
    foreach kind {regional inferred block} {
        if {[dict exists $counts $kind]} {
            incr gates [dict get $counts $kind]
        }
    }
    set driven 0
    foreach iterm [net_loads $net] {
        incr driven [dict exists $running [[$iterm getInst] getName]]
    }
    lassign [net_caps $net] cap wire
    lassign [dict get $power $name] internal switching leakage total
    set total_cap [expr {$total_cap + $cap}]
    set total_wire [expr {$total_wire + $wire}]
    puts $out [format "  %-32s %-22s %5d %7d %6d %6d %6d %6d %7.2f %7.2f %9.4f %9.4f %9.4f" \
                   $name $master $depth $driven $sinks $spare $flops $gates $cap $wire $internal $switching $total]
    set short [regsub {_ASAP7.*} $master {}]
    if {![dict exists $masters $short]} {
        dict set masters $short {0 0.0 0 0.0}
    }
    lassign [dict get $masters $short] count mw with_spare cap_sum
    dict set masters $short [list [incr count] [expr {$mw + $total}] [expr {$with_spare + ($spare > 0)}] \
                                 [expr {$cap_sum + $cap}]]
    dict lappend levels $depth $short
    # a leaf drives no running buffer
    if {!$driven} {
        incr leaves
        incr leaf_sinks $sinks
        if {$sinks > 0 && $spare == $sinks} {
            incr spare_only
        }
    }
}
lassign [net_caps [$port getNet]] port_cap port_wire

puts $out ""
puts $out "by master"
puts $out [format "  %-10s %7s %10s %14s %10s" master buffers mW "spares below" cap_fF]
set total_mw 0.0
set count_all 0
foreach short [lsort [dict keys $masters]] {
    lassign [dict get $masters $short] count mw with_spare cap_sum
    puts $out [format "  %-10s %7d %10.4f %14d %10.2f" $short $count $mw $with_spare $cap_sum]
    set total_mw [expr {$total_mw + $mw}]
    incr count_all $count
}

puts $out ""
puts $out "by depth"
foreach depth [lsort -integer [dict keys $levels]] {
    set counted {}
    foreach short [dict get $levels $depth] {
        dict incr counted $short
    }
    puts $out [format "  %2d  %3d  %s" $depth [llength [dict get $levels $depth]] \
                   [join [lmap {short count} [lsort -stride 2 $counted] {set x "$short $count"}] {, }]]
}

# sinks of the running tree, by kind
set sink_counts {}
dict for {kind count} $port_loads {
    if {$kind ne "buffer"} {
        dict incr sink_counts $kind $count
    }
}
dict for {name entry} $running {
    lassign $entry depth net
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {![dict exists $running [$inst getName]]} {
            dict incr sink_counts [sink_kind $inst]
        }
    }
}

# spare flops of the free branch and the leaves that clock them
puts $out ""
puts $out "free-branch spare flops"
puts $out [format "  %-26s %-30s %-10s %6s %8s %9s" flop "driving buffer" master sinks um wire_fF]
set spare_flops 0
dict for {name entry} $running {
    lassign $entry depth net
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[sink_kind $inst] ne "spare"} {
            continue
        }
        lassign [centre $inst] x y
        lassign [centre [$block findInst $name]] bx by
        lassign [net_caps $net] cap wire
        puts $out [format "  %-26s %-30s %-10s %6d %8.1f %9.2f" [$inst getName] $name \
                       [regsub {_ASAP7.*} [[[$block findInst $name] getMaster] getName] {}] \
                       [llength [net_loads $net]] [expr {double(abs($x - $bx) + abs($y - $by)) / $dbu}] $wire]
        incr spare_flops
    }
}

puts $out ""
puts $out [format "sinks on the running tree: %s" [join [lmap {kind count} [lsort -stride 2 $sink_counts] {set x "$count $kind"}] {, }]]
puts $out [format "leaf buffers %d with %d sinks, %.1f a leaf; %d leaves drive only free-branch spare flops" \
               $leaves $leaf_sinks [expr {double($leaf_sinks) / $leaves}] $spare_only]
puts $out [format "switched capacitance %.1f fF (wire %.1f fF), port net %.1f fF (wire %.1f fF) beside it" \
               $total_cap $total_wire $port_cap $port_wire]
puts $out [format "running $clock tree %s: %d buffers, %d free-branch spare flops, %.4f mW" \
               $design $count_all $spare_flops $total_mw]
close $out
puts [format "running-tree %s: %d buffers, %d free-branch spare flops on the tree, %.1f fF, %.4f mW" \
          $design $count_all $spare_flops $total_cap $total_mw]
