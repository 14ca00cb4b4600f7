# Clock path of each partition's core_clk pin at the top, cell by cell from
# the clock port, with the late rising arrival at each cell's output and the
# partition's own least insertion behind the pin. A report for the run
# records, not a check: it shows where the skew across the levels comes from.
source flow/checks/flat_load.tcl
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

proc arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {$value eq "" || ![string is double -strict $value]} {
        error "no arrival at $pin"
    }
    return $value
}

# cells from the clock port down to a pin; a clock gate is followed through
# its clock input
proc path_to {pin} {
    set steps {}
    while {1} {
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        if {$net eq ""} {
            error "$pin is on no net"
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            break
        }
        if {[llength $driver] != 1} {
            error "[get_full_name $net] has [llength $driver] drivers"
        }
        set cell [get_cells -of_objects $driver]
        lappend steps [list [get_full_name $driver] [get_property $cell ref_name] [arrival [get_full_name $driver]]]
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} {
            set inputs [get_pins -quiet [get_full_name $cell]/CLK]
            if {$inputs eq ""} {
                error "cannot follow the clock through [get_full_name $cell]"
            }
        }
        set pin [get_full_name $inputs]
    }
    return [lreverse $steps]
}

set report [open $::env(FLAT_REPORT) w]
puts $report "Clock path of each partition's core_clk pin, corner $::env(FLAT_CORNER), core_clk at $::env(CORE_GRADE) MHz"
puts $report "late rising arrival in ps at each cell's output from the core_clk port, and the step from the cell before"
set pins {}
foreach partition $partitions {
    set pin $partition/core_clk
    puts $report ""
    puts $report $pin
    set previous 0.0
    foreach step [path_to $pin] {
        lassign $step output master time
        puts $report [format "  %-44s %-22s %7.1f %+7.1f" $output $master $time \
                          [expr {$time - $previous}]]
        set previous $time
    }
    set time [arrival $pin]
    dict set pins $partition $time
    puts $report [format "  %-44s %-22s %7.1f %+7.1f" $pin pin $time [expr {$time - $previous}]]
}
set times [dict values $pins]
puts $report ""
puts $report [format "partition core_clk pins: %s; spread %.1f ps" \
                  [join [lmap {partition time} $pins { format "%s %.1f" $partition $time }] ", "] \
                  [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
close $report
