# Power of one activity window split by level and by kind of cell: spare
# cells, clock network (buffers, inverters and gates whose output carries a
# clock), registers and the rest. A report, not a check: it traces a change
# of the window's figure between two builds. It reads the design, wires and
# activity as the power-windows check does, and stops on any step that fails.
set design $::env(DESIGN_NAME)
set step $::env(POWER_STEP)

proc give_up {text} {
    puts "FAIL power-split $::design: $text"
    exit 1
}

proc must {what script} {
    if {[catch {uplevel 1 $script} message]} {
        give_up "cannot $what: $message"
    }
}

set saif ""
must "read the windows" { set stream [open $::env(POWER_WINDOWS)] }
foreach entry [split [read $stream] \n] {
    if {[lindex $entry 0] eq $step && [llength $entry] == 4} {
        set saif [lindex $entry 3]
    }
}
close $stream
if {$saif eq ""} {
    give_up "no window named $step in $::env(POWER_WINDOWS)"
}

foreach lib $::env(POWER_LIBS) {
    must "read the library $lib" { read_liberty $lib }
}
foreach netlist $::env(POWER_NETLISTS) {
    must "read the netlist $netlist" { read_verilog $netlist }
}
must "link $design" { link_design -hier $design }
must "read the constraints $::env(POWER_SDC)" { read_sdc $::env(POWER_SDC) }
set_propagated_clock [all_clocks]
set partitions [get_cells -quiet * -filter "ref_name == $::env(PARTITION_MASTER)"]
if {[llength $partitions] == 0} {
    give_up "no instance of $::env(PARTITION_MASTER) in $design"
}
must "read the parasitics $::env(POWER_TOP_SPEF)" { read_spef $::env(POWER_TOP_SPEF) }
foreach partition $partitions {
    set path [get_full_name $partition]
    must "read the parasitics in $path" { read_spef -path $path $::env(POWER_PARTITION_SPEF) }
}
must "read the activity $saif" { read_saif -scope $::env(POWER_SCOPE) $saif }

# each leaf cell to a level and a kind: a clock network cell is one whose
# output carries a clock, and its kind names the clocks
set partition_paths [lmap cell $partitions { get_full_name $cell }]
set groups {}
foreach cell [get_cells -hierarchical * -filter "is_hierarchical == 0"] {
    set name [get_full_name $cell]
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell eq "" || [get_property $lib_cell is_memory] || [get_property $lib_cell is_macro]} {
        continue
    }
    set level top
    if {[lindex [split $name /] 0] in $partition_paths} {
        set level partition
    }
    set kind other
    if {[string match *spare_* [lindex [split $name /] end]]} {
        set kind spare
    } elseif {[get_property $lib_cell is_sequential] && ![string match ICG* [get_name $lib_cell]]} {
        set kind register
    } else {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
            if {[llength $clocks]} {
                set kind "clock:[join $clocks +]"
                break
            }
        }
    }
    dict lappend groups "$level $kind" $cell
}

# clock sinks below a clock network cell, through buffers and inverters
proc sinks_below {cell} {
    set sinks {}
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set sink [get_cells -of_objects $load]
            set lib_cell [get_lib_cells -quiet -of_objects $sink]
            if {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
                lappend sinks {*}[sinks_below $sink]
            } else {
                lappend sinks $sink
            }
        }
    }
    return $sinks
}

set out [open $::env(POWER_SPLIT_REPORT) w]
puts $out [format "%s window, %s" $step $saif]
puts $out [format "  %-10s %-24s %7s %7s %10s %10s %10s %10s" level kind cells active internal switching leakage total]
set sum 0.0
set masters {}
foreach key [lsort [dict keys $groups]] {
    set cells [dict get $groups $key]
    set totals {0.0 0.0 0.0 0.0}
    with_output_to_variable listed { report_power -instances $cells -digits 8 }
    set rows 0
    set active 0
    foreach text [split $listed \n] {
        if {[llength $text] != 5 || ![string is double -strict [lindex $text 3]]} {
            continue
        }
        set totals [lmap value $totals add [lrange $text 0 3] { expr {$value + 1e3 * $add} }]
        incr rows
        if {[lindex $text 0] + [lindex $text 1] <= 0} {
            continue
        }
        incr active
        # clock network cells that switch in the window, by master, and
        # how many of them have spare cells among their sinks
        if {[string match clock:* [lindex $key 1]]} {
            set cell [get_cells [lindex $text 4]]
            set entry "$key [get_property $cell ref_name]"
            if {![dict exists $masters $entry]} {
                dict set masters $entry {0 0.0 0}
            }
            lassign [dict get $masters $entry] count mw with_spares
            set spares 0
            foreach sink [sinks_below $cell] {
                if {[string match *spare_* [lindex [split [get_full_name $sink] /] end]]} {
                    incr spares
                }
            }
            dict set masters $entry [list [incr count] [expr {$mw + 1e3 * [lindex $text 3]}] \
                                         [expr {$with_spares + ($spares > 0)}]]
        }
    }
    if {$rows != [llength $cells]} {
        give_up "the report lists $rows of [llength $cells] cells of $key"
    }
    set sum [expr {$sum + [lindex $totals 3]}]
    puts $out [format "  %-10s %-24s %7d %7d %10.4f %10.4f %10.4f %10.4f" {*}$key [llength $cells] $active {*}$totals]
}
puts $out [format "  standard cells %.4f mW" $sum]
puts $out "clock network cells that switch in the window, by master"
puts $out [format "  %-10s %-24s %-24s %7s %10s %14s" level kind master cells total "spares below"]
foreach entry [lsort [dict keys $masters]] {
    puts $out [format "  %-10s %-24s %-24s %7d %10.4f %14d" {*}$entry {*}[dict get $masters $entry]]
}
close $out
puts [format "power-split %s: %s window, %.4f mW of standard cells" $design $step $sum]
