# setup slack by clock against the stage's targets, the worst paths by start
# and end, area and the share of each threshold
proc report_stage {stage {targets {}}} {
    set summary [open $::env(REPORT_DIR)/${stage}_summary.txt w]
    set worst_paths [open $::env(REPORT_DIR)/${stage}_worst_paths.txt w]
    foreach clock $::env(CLOCK_PORTS) {
        set worst ""
        set total 0.0
        set failing 0
        with_output_to_variable text {
            report_checks -path_group $clock -path_delay max -format end \
                -group_path_count 1000000 -endpoint_path_count 1
        }
        foreach line [split $text \n] {
            if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
                continue
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        set verdict ""
        if {[dict exists $targets $clock]} {
            set target [dict get $targets $clock]
            set verdict [format "  target %s ps %s" $target [expr {$worst >= $target ? "met" : "missed"}]]
        }
        puts $summary [format "%-10s setup WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints%s" \
                           $clock $worst $total $failing $verdict]

        set paths $::env(REPORT_DIR)/${stage}_paths_$clock.txt
        report_checks -path_group $clock -path_delay max -group_path_count 20 \
            -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 > $paths
        set stream [open $paths]
        foreach line [split [read $stream] \n] {
            if {[regexp {^Startpoint: (\S+)} $line -> start]} {
            } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
            } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
                puts $worst_paths [format "%-10s %8.1f ps  %s -> %s" $clock $slack $start $end]
            }
        }
        close $stream
    }
    close $worst_paths

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    set cells 0
    set counts {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr cells
        if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    puts $summary [format "cells %d, area %.1f um2, utilization %.1f%%" \
                       $cells $area [expr {100 * $area / $core_area}]]
    dict for {flavour count} $counts {
        puts $summary [format "  %-3s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
    }
    close $summary
}
