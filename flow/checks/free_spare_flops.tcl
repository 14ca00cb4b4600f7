# Spare flops of the free clock branch on a placed level: where each stands,
# how many flops of the branch's own logic lie within the spare distance of
# each cluster's cell, and a copy of the database with those spare flops'
# clock pins taken off, for a trial tree built without them. A trial, not a
# step of the flow. It fails on a database with no such spare flop.
source flow/load.tcl

proc give_up {text} {
    puts "FAIL free-spare-flops $::env(DESIGN_NAME): $text"
    exit 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(SPARE_DISTANCE) * $dbu)}]
set free_branch $::env(SPARE_FREE_BRANCH)
set gate_prefix [string trimright $::env(REGIONAL_GATE_PATTERN) *]

# which clusters lose their spare flop's clock in the trial: all, those with
# no logic flop of the branch within reach of their cell (cell), those with
# none within reach of the spare flop itself (far), the rest (near) or none
set rule $::env(FREE_SPARE_OFF)
if {$rule ni {all cell far near none}} {
    give_up "FREE_SPARE_OFF is $rule, not all, cell, far, near or none"
}

# clock branch of a net: the port or the regional gate that it comes from,
# through buffers and inferred gates, and whether an inferred gate was passed
proc branch_of {net} {
    set inferred 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inferred]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {[string first $::gate_prefix [$driver getName]] == 0 && [[$driver getMaster] findMTerm GCLK] ne "NULL"} {
                return [list [lindex [split [string range [$driver getName] [string length $::gate_prefix] end] .] 0] $inferred]
            }
            if {[string match $::env(CLOCK_GATE_PATTERN) [[$driver getMaster] getName]]} {
                set inferred 1
            }
            foreach pin {CLK A} {
                set input [$driver findITerm $pin]
                if {$input ne "NULL"} {
                    set next [$input getNet]
                    break
                }
            }
        }
        if {$next eq "NULL"} {
            return {}
        }
        set net $next
    }
    return {}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# flops of the free branch, and the sinks that its tree will clock: the
# flops that no inferred gate stands before, and the inferred gates
set spares {}
set logic {}
set sinks {}
set direct 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set icg [string match $::env(CLOCK_GATE_PATTERN) [$master getName]]
    if {(![$master isSequential] && !$icg) || [$master isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set branch [branch_of [$clock_pin getNet]]
    if {[lindex $branch 0] ne $free_branch} {
        continue
    }
    if {$icg} {
        if {![lindex $branch 1]} {
            lappend sinks [centre $inst]
        }
    } elseif {[regexp {^spare_([a-z]+)_(\d+)_flop\d+$} [$inst getName] -> region index]} {
        dict lappend spares $region:[scan $index %d] $inst
    } else {
        lappend logic [list {*}[centre $inst] [lindex $branch 1]]
        if {![lindex $branch 1]} {
            lappend sinks [centre $inst]
            incr direct
        }
    }
}
if {![dict size $spares]} {
    give_up "no spare flop on the $free_branch branch in $::env(STAGE_INPUT)"
}

# cells of the clusters, as the spare step cuts them: the band's grid and a
# point west of each strip gate
set cells {}
set core [$block getCoreArea]
foreach entry $::env(SPARE_GRID) {
    lassign [split $entry :] region columns rows
    set y0 [$core yMin]
    if {$region eq "band"} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
                set y0 [expr {max($y0, [[$inst getBBox] yMax])}]
            }
        }
    }
    set width [expr {double([$core xMax] - [$core xMin]) / $columns}]
    set height [expr {double([$core yMax] - $y0) / $rows}]
    set index 0
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            dict set cells $region:$index [list \
                [expr {round([$core xMin] + $column * $width)}] [expr {round($y0 + $row * $height)}] \
                [expr {round([$core xMin] + ($column + 1) * $width)}] [expr {round($y0 + ($row + 1) * $height)}]]
            incr index
        }
    }
}
foreach region $::env(SPARE_STRIP) {
    set gates {}
    foreach inst [$block getInsts] {
        if {[regexp "^[string map {. \\.} $gate_prefix]$region\(\\d+\)\\M" [$inst getName] -> gate_index]
                && [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            dict set gates $gate_index $inst
        }
    }
    set index 0
    foreach gate_index [lsort -integer [dict keys $gates]] {
        set box [[dict get $gates $gate_index] getBBox]
        set x [expr {[$box xMin] - 4 * $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict set cells strip:$index [list $x $y $x $y]
        incr index
    }
}

# logic flops of the branch within reach of each cell, as the spare step
# counts a branch near a cell, and the nearest flop and tree sink of the
# branch to each spare flop
proc box_distance {x y x0 y0 x1 y1} {
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    expr {$dx + $dy}
}

proc nearest {points x y} {
    set best ""
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

set out [open $::env(FREE_SPARE_REPORT) w]
puts $out "spare flops of the $free_branch branch in $::env(STAGE_INPUT)"
puts $out "$free_branch logic flops: [llength $logic], [expr {[llength $logic] - $direct}] of them behind inferred gates"
puts $out "$free_branch tree sinks: [llength $sinks], flops on the tree and inferred gates"
puts $out "distances in um, Manhattan, and near means within $::env(SPARE_DISTANCE) um of the cluster's cell"
puts $out ""
puts $out [format "  %-10s %-22s %13s %7s %7s %7s %8s %8s" cluster "spare flop" "flop at" \
               "flops" "of icg" "sinks" "nearest" "nearest"]
puts $out [format "  %-10s %-22s %13s %7s %7s %7s %8s %8s" "" "" "" near near near flop sink]

set taken_off {}
set kept 0
set kept_close 0
set kept_sink 0
dict for {key box} $cells {
    lassign $box x0 y0 x1 y1
    if {![dict exists $spares $key]} {
        give_up "cluster $key has no spare flop on $free_branch"
    }
    set spare [lindex [dict get $spares $key] 0]
    lassign [centre $spare] sx sy
    set near 0
    set near_gated 0
    foreach point $logic {
        lassign $point x y gated
        if {[box_distance $x $y $x0 $y0 $x1 $y1] <= $reach} {
            incr near
            incr near_gated $gated
        }
    }
    set near_sinks 0
    foreach point $sinks {
        if {[box_distance {*}$point $x0 $y0 $x1 $y1] <= $reach} {
            incr near_sinks
        }
    }
    set flop_distance [nearest $logic $sx $sy]
    set sink_distance [nearest $sinks $sx $sy]
    set close [expr {$flop_distance ne "" && $flop_distance <= $reach}]
    incr kept [expr {$near > 0}]
    incr kept_close $close
    incr kept_sink [expr {$sink_distance ne "" && $sink_distance <= $reach}]
    switch $rule {
        all { lappend taken_off $key }
        cell { if {!$near} { lappend taken_off $key } }
        far { if {!$close} { lappend taken_off $key } }
        near { if {$close} { lappend taken_off $key } }
    }
    puts $out [format "  %-10s %-22s %6.1f %6.1f %7d %7d %7d %8.1f %8.1f" $key [$spare getName] \
                   [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}] $near $near_gated $near_sinks \
                   [expr {double($flop_distance) / $dbu}] [expr {double($sink_distance) / $dbu}]]
}
if {[dict size $spares] != [dict size $cells]} {
    give_up "[dict size $spares] clusters with spare flops on $free_branch for [dict size $cells] cells"
}
puts $out ""
set limit $::env(SPARE_DISTANCE)
puts $out [format "clusters with %s logic flops within %s um of their cell: %d of %d" $free_branch $limit $kept [dict size $cells]]
puts $out [format "clusters with a %s logic flop within %s um of their spare flop: %d of %d" $free_branch $limit $kept_close [dict size $cells]]
puts $out [format "clusters with a %s tree sink within %s um of their spare flop: %d of %d" $free_branch $limit $kept_sink [dict size $cells]]

# trial copy without the spare flops' clock pins
set detached 0
foreach key $taken_off {
    foreach spare [dict get $spares $key] {
        [$spare findITerm CLK] disconnect
        incr detached
    }
}
puts $out "$detached spare clock pins taken off the $free_branch branch ($rule): [join $taken_off {, }]"

# further clock pins off, away from the free branch
# A flop behind a regional gate does not load the running tree, yet the
# tree builder clusters the whole tree again without it, so such a trial
# shows how far the running tree moves for reasons of its own.
foreach name $::env(FREE_SPARE_ALSO) {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
        give_up "no clocked instance $name"
    }
    set branch [lindex [branch_of [[$inst findITerm CLK] getNet]] 0]
    if {$branch eq $free_branch} {
        give_up "$name is on the $free_branch branch itself"
    }
    [$inst findITerm CLK] disconnect
    puts $out "clock pin of $name taken off its branch $branch"
}
write_db $::env(FREE_SPARE_OUTPUT)
puts $out "trial database $::env(FREE_SPARE_OUTPUT)"
close $out
puts [format "free-spare-flops %s: %d spare flops off %s, %d of %d clusters with %s logic within %s um" \
          $::env(DESIGN_NAME) $detached $free_branch $kept [dict size $cells] $free_branch $::env(SPARE_DISTANCE)]
