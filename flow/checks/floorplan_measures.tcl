set input $::env(MEASURE_INPUT)
set report_path $::env(MEASURE_REPORT)
set measure $::env(MEASURE)
set level $::env(DESIGN_NAME)
set failures 0

proc line {text} {
    set report [open $::report_path a]
    puts $report $text
    close $report
    puts $text
}

proc verdict {passed text} {
    if {$passed} {
        line "PASS floorplan-measures $::level: $text"
    } else {
        line "FAIL floorplan-measures $::level: $text"
        incr ::failures
    }
}

file mkdir [file dirname $report_path]
close [open $report_path w]
if {![file exists $input]} {
    verdict 0 "$input is missing"
    exit 1
}

# database
if {[file extension $input] eq ".def"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_def $input
} else {
    read_db $input
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    verdict 0 "$input holds no design"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
line "$level, $input"
line [format "core (%.3f %.3f) (%.3f %.3f) um" [expr {double($core_x0) / $dbu}] [expr {double($core_y0) / $dbu}] \
          [expr {double($core_x1) / $dbu}] [expr {double($core_y1) / $dbu}]]

# utilization
# Cells and taps over the core, as the target check counts them at
# placement, with fill left out.
if {$measure eq "utilization"} {
    set cell_area 0.0
    set tap_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master isBlock]} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0) / $dbu / $dbu}]
    if {$cells == 0 || $core_area <= 0} {
        verdict 0 "no cells or no core in $input"
        exit 1
    }
    set utilization [expr {100 * ($cell_area + $tap_area) / $core_area}]
    set limit [expr {$::env(CORE_UTILIZATION) + $::env(UTILIZATION_TOLERANCE)}]
    line [format "%d cells %.2f um2, taps %.2f um2, core %.2f um2" $cells $cell_area $tap_area $core_area]
    verdict [expr {$utilization <= $limit}] [format "utilization %.1f%%, at most %g%% (%g%% and %g tolerance)" \
        $utilization $limit $::env(CORE_UTILIZATION) $::env(UTILIZATION_TOLERANCE)]
}

# channels
# The partitions stand in a row along the south edge. A channel is the gap
# between neighbours in the row, between an end of the row and the core edge
# beside it, and between the row and the south core edge.
if {$measure eq "channels"} {
    set limit $::env(CHANNEL_LIMIT)
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
            set box [$inst getBBox]
            lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
        }
    }
    if {[llength $partitions] == 0} {
        verdict 0 "no instance of $::env(PARTITION_MASTER) in $input"
        exit 1
    }
    set partitions [lsort -integer -index 0 $partitions]
    set gaps {}
    set previous ""
    foreach partition $partitions {
        lassign $partition x0 y0 x1 y1 name
        if {$previous eq ""} {
            lappend gaps "west of $name" [expr {$x0 - $core_x0}]
        } else {
            lassign $previous px0 py0 px1 py1 pname
            if {$y0 >= $py1 || $py0 >= $y1} {
                verdict 0 "$pname and $name do not stand in one row"
            }
            lappend gaps "between $pname and $name" [expr {$x0 - $px1}]
        }
        lappend gaps "south of $name" [expr {$y0 - $core_y0}]
        set previous $partition
    }
    lappend gaps "east of [lindex $previous 4]" [expr {$core_x1 - [lindex $previous 2]}]
    set widest 0.0
    foreach {place gap} $gaps {
        set width [expr {double($gap) / $dbu}]
        if {$gap == 0} {
            line "$place: none, the partition meets the core edge"
            continue
        }
        line [format "%s: %.3f um" $place $width]
        if {$gap < 0} {
            verdict 0 "$place overlaps"
        }
        set widest [expr {max($widest, $width)}]
    }
    verdict [expr {$widest <= $limit}] [format "%d partitions, widest channel %.3f um, at most %g um" \
        [llength $partitions] $widest $limit]
}

if {$measure ni {utilization channels}} {
    verdict 0 "no measure named $measure"
}
exit [expr {$failures ? 1 : 0}]
