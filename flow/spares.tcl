# spare cells for metal-only changes
# Sourced by the scan stage after its first global placement and before the
# chains are stitched, so that every spare flop is stitched like any other.

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_distance [expr {round($::env(SPARE_DISTANCE) * $spare_dbu)}]
set spare_gate_prefix [string trimright $::env(REGIONAL_GATE_PATTERN) *]

# cluster mix
# The tie-high cell holds the inputs of the NAND and the OAI gate, the
# tie-low cell those of the others and the flops' data inputs.
set spare_vt _ASAP7_75t_R
set spare_gates {
    inv0 INVx1 low
    inv1 INVx1 low
    nand NAND2x1 high
    nor NOR2x1 low
    aoi AOI21x1 low
    oai OAI21x1 high
    xor XOR2x1 low
    buf BUFx4 low
}
set spare_flop SDFHx1
set spare_least_flops 2

proc spare_master {name} {
    set master [$::spare_db findMaster $name$::spare_vt]
    if {$master eq "NULL"} {
        error "spares: no master $name$::spare_vt"
    }
    return $master
}

proc spare_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clock branches
# A flop's branch is the port or the regional gate that its clock comes
# from, through clock buffers and inferred gates.
proc spare_branch {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $net]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {$::spare_gate_prefix ne "" && [string first $::spare_gate_prefix [$driver getName]] == 0
                    && [[$driver getMaster] findMTerm GCLK] ne "NULL"} {
                set region [lindex [split [string range [$driver getName] [string length $::spare_gate_prefix] end] .] 0]
                return [list $region $net]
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

set branch_nets {}
set branch_flops {}
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    set branch [spare_branch [$clock getNet]]
    if {![llength $branch]} {
        continue
    }
    lassign $branch name net
    dict set branch_nets $name $net
    dict lappend branch_flops $name [spare_centre $inst]
}
dict for {name flops} $branch_flops {
    puts "spares: [llength $flops] flops on branch $name"
}

# branches with flops within the spare distance of a box, most flops first
proc spare_branches_near {x0 y0 x1 y1} {
    set counts {}
    dict for {name flops} $::branch_flops {
        set count 0
        foreach point $flops {
            lassign $point x y
            set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
            set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
            if {$dx + $dy <= $::spare_distance} {
                incr count
            }
        }
        if {$count} {
            lappend counts [list $name $count]
        }
    }
    lmap item [lsort -integer -decreasing -index 1 $counts] {lindex $item 0}
}

# occupied spans of each row
# Blocks with their halos, blockages, fixed cells and the sites east of each
# regional gate, which its enable flop takes in placement, are kept clear.
# Cells that placement may still move are not obstacles.
# A row that a macro cuts stands as several segments at one height.
set spare_rows {}
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$box yMax]]
}
set spare_busy {}
proc spare_occupy {x0 y0 x1 y1} {
    if {[dict exists $::spare_rows $y0] && [lindex [dict get $::spare_rows $y0] 0 4] >= $y1} {
        dict lappend ::spare_busy $y0 [list $x0 $x1]
        return
    }
    dict for {y segments} $::spare_rows {
        if {$y < $y1 && [lindex $segments 0 4] > $y0} {
            dict lappend ::spare_busy $y [list $x0 $x1]
        }
    }
}
foreach inst [$spare_block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            spare_occupy [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
        } else {
            spare_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    } elseif {[$inst isFixed]} {
        spare_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    if {$spare_gate_prefix ne "" && [string first $spare_gate_prefix [$inst getName]] == 0
            && [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        spare_occupy [$box xMin] [$box yMin] [expr {[$box xMax] + 3 * $spare_dbu}] [$box yMax]
    }
}
foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    spare_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# the free sites nearest a point, searched row by row within a window
proc spare_place {inst x y} {
    set width [[$inst getMaster] getWidth]
    set window [expr {8 * $::spare_dbu}]
    set best {}
    dict for {row_y segments} $::spare_rows {
        foreach row $segments {
            lassign $row row_x0 row_x1 site row_orient row_y1
            set dy [expr {abs(($row_y + $row_y1) / 2 - $y)}]
            if {$dy > $window} {
                continue
            }
            set spans [expr {[dict exists $::spare_busy $row_y] ? [dict get $::spare_busy $row_y] : {}}]
            set start [expr {$row_x0 + (($x - $width / 2 - $row_x0) / $site) * $site}]
            set found ""
            for {set step 0} {$step * $site <= $window && $found eq ""} {incr step} {
                foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                    if {$candidate < $row_x0 || $candidate + $width > $row_x1} {
                        continue
                    }
                    set free 1
                    foreach span $spans {
                        if {[lindex $span 0] < $candidate + $width && [lindex $span 1] > $candidate} {
                            set free 0
                            break
                        }
                    }
                    if {$free} {
                        set found $candidate
                        break
                    }
                }
            }
            if {$found eq ""} {
                continue
            }
            set cost [expr {abs($found + $width / 2 - $x) + $dy}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $found $row_y $row_orient]
            }
        }
    }
    if {![llength $best]} {
        error "spares: no free sites near [expr {double($x) / $::spare_dbu}] [expr {double($y) / $::spare_dbu}] um for [$inst getName]"
    }
    lassign $best cost site_x site_y orient
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus LOCKED
    dict lappend ::spare_busy $site_y [list $site_x [expr {$site_x + $width}]]
}

proc spare_net {name} {
    odb::dbNet_create $::spare_block $name
}

proc spare_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "spares: [$inst getName] has no pin $pin"
    }
    $iterm connect $net
}

# one flop, data tied low, free for the tree builder
proc spare_new_flop {name data branch x y} {
    set flop [odb::dbInst_create $::spare_block [spare_master $::spare_flop] $name]
    spare_place $flop $x $y
    spare_connect $flop D $data
    spare_connect $flop SE $::enable_net
    spare_connect $flop CLK [dict get $::branch_nets $branch]
    return $flop
}

# a cluster around a point, with one flop on each branch in the list
proc spare_cluster {prefix branches x y} {
    set tie_low [odb::dbInst_create $::spare_block [spare_master TIELOx1] ${prefix}_tielo]
    set tie_high [odb::dbInst_create $::spare_block [spare_master TIEHIx1] ${prefix}_tiehi]
    set net_low [spare_net ${prefix}_low]
    set net_high [spare_net ${prefix}_high]
    spare_connect $tie_low L $net_low
    spare_connect $tie_high H $net_high
    set index 0
    foreach branch $branches {
        spare_new_flop ${prefix}_flop$index $net_low $branch $x $y
        incr index
    }
    foreach {role cell tie} $::spare_gates {
        set gate [odb::dbInst_create $::spare_block [spare_master $cell] ${prefix}_$role]
        spare_place $gate $x $y
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [expr {$tie eq "high" ? $net_high : $net_low}]
            }
        }
        $gate setDoNotTouch 1
    }
    foreach tie [list $tie_low $tie_high] {
        spare_place $tie $x $y
        $tie setDoNotTouch 1
    }
    return $net_low
}

# flops of a cluster: one on each branch with flops near its area, and at
# least two, the second on the busiest branch
# A flop on the free branch runs in idle and loads the part of the tree that
# never stops, so a cluster gets one only where that branch has flops within
# the spare distance of its area, as the spread rule asks. Counted from the
# cluster's own site instead, 12 of the top's 52 clusters lost theirs, and
# 107 band cells then lay up to 30.4 um from a free-branch spare flop.
proc spare_flop_branches {x0 y0 x1 y1} {
    set branches [spare_branches_near $x0 $y0 $x1 $y1]
    if {![llength $branches]} {
        set branches [list $::env(SPARE_FREE_BRANCH)]
    }
    while {[llength $branches] < $::spare_least_flops} {
        lappend branches [lindex $branches 0]
    }
    return $branches
}

# grid of clusters
# The level's core, or the band above its partitions, is cut into equal
# cells, and each cell's cluster stands at the free sites nearest its
# centre.
set cluster_low_nets {}
set core [$spare_block getCoreArea]
foreach entry $::env(SPARE_GRID) {
    lassign [split $entry :] region columns rows
    set x0 [$core xMin]
    set y0 [$core yMin]
    set x1 [$core xMax]
    set y1 [$core yMax]
    if {$region eq "band"} {
        foreach inst [$spare_block getInsts] {
            if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
                set y0 [expr {max($y0, [[$inst getBBox] yMax])}]
            }
        }
    }
    set width [expr {double($x1 - $x0) / $columns}]
    set height [expr {double($y1 - $y0) / $rows}]
    set index 0
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set cell_x0 [expr {round($x0 + $column * $width)}]
            set cell_y0 [expr {round($y0 + $row * $height)}]
            set cell_x1 [expr {round($x0 + ($column + 1) * $width)}]
            set cell_y1 [expr {round($y0 + ($row + 1) * $height)}]
            set prefix [format "spare_%s_%02d" $region $index]
            set branches [spare_flop_branches $cell_x0 $cell_y0 $cell_x1 $cell_y1]
            set x [expr {($cell_x0 + $cell_x1) / 2}]
            set y [expr {($cell_y0 + $cell_y1) / 2}]
            set net_low [spare_cluster $prefix $branches $x $y]
            lappend cluster_low_nets [list $net_low $x $y]
            puts "spares: $prefix at [format {%.1f %.1f} [expr {double($x) / $spare_dbu}] [expr {double($y) / $spare_dbu}]] um, flops on [join $branches {, }]"
            incr index
        }
    }
}

# clusters beside the gates of a region
# Each stands west of its gate, since the sites east of it are the enable
# flop's.
foreach region $::env(SPARE_STRIP) {
    set gates {}
    foreach inst [$spare_block getInsts] {
        if {[regexp "^[string map {. \\.} $spare_gate_prefix]$region\(\\d+\)\\M" [$inst getName] -> gate_index]
                && [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            dict set gates $gate_index $inst
        }
    }
    if {![dict size $gates]} {
        error "spares: no $region gates"
    }
    set index 0
    foreach gate_index [lsort -integer [dict keys $gates]] {
        set box [[dict get $gates $gate_index] getBBox]
        set x [expr {[$box xMin] - 4 * $spare_dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set prefix [format "spare_strip_%02d" $index]
        set branches [spare_flop_branches $x $y $x $y]
        spare_cluster $prefix $branches $x $y
        puts "spares: $prefix beside [[dict get $gates $gate_index] getName], flops on [join $branches {, }]"
        incr index
    }
}

# spare pins of the level
# Each spare input ends on a core_clk flop below its pin. Each spare output is
# held low by a tie cell below its pin, as the RTL drives it, with a core_clk
# flop beside the tie for a later fix. That flop cannot drive the pin in the
# base layers, since it powers up at a random value.
proc spare_pin_point {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[[$::spare_block getCoreArea] yMax] - $::spare_dbu}]
}

# the cells that drove a net, back through buffers, once nothing else loads them
proc spare_remove_driver {net} {
    while {$net ne "NULL" && [$net getITerms] ne ""} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$driver eq "" || $loads || [llength [$net getBTerms]]} {
            return
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|TIELO|TIEHI)} $master]} {
            return
        }
        set next NULL
        set input [$driver findITerm A]
        if {$input ne "NULL"} {
            set next [$input getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

proc spare_port_names {pattern} {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $pattern -> bus first last]} {
        set names {}
        for {set bit $first} {$bit <= $last} {incr bit} {
            lappend names "$bus\[$bit\]"
        }
        return $names
    }
    return [list $pattern]
}
set spare_inputs [concat {*}[lmap item $::env(SPARE_INPUTS) {spare_port_names [lindex [split $item @] 0]}]]
set spare_outputs [concat {*}[lmap item $::env(SPARE_OUTPUTS) {spare_port_names [lindex [split $item @] 0]}]]
if {[llength $spare_outputs]} {
    set pin_tie [odb::dbInst_create $spare_block [spare_master TIELOx1] spare_pin_tielo]
    set pin_low [spare_net spare_pin_low]
    spare_connect $pin_tie L $pin_low
}
set index 0
foreach pin $spare_inputs {
    set bterm [$spare_block findBTerm $pin]
    if {$bterm eq "NULL"} {
        error "spares: no port $pin"
    }
    spare_new_flop spare_pin_in$index [$bterm getNet] core_clk {*}[spare_pin_point $bterm]
    incr index
}
set index 0
foreach pin $spare_outputs {
    set bterm [$spare_block findBTerm $pin]
    if {$bterm eq "NULL"} {
        error "spares: no port $pin"
    }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set input [[$iterm getInst] findITerm A]
            set former [expr {$input ne "NULL" ? [$input getNet] : "NULL"}]
            odb::dbInst_destroy [$iterm getInst]
            if {$former ne "NULL"} {
                spare_remove_driver $former
            }
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            error "spares: $pin is still driven by [[$iterm getInst] getName]"
        }
    }
    lassign [spare_pin_point $bterm] x y
    set tie [odb::dbInst_create $spare_block [spare_master TIELOx1] spare_pin_tieout$index]
    spare_connect $tie L $net
    spare_place $tie $x $y
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    spare_new_flop spare_pin_out$index $pin_low core_clk $x $y
    incr index
}
if {[llength $spare_outputs]} {
    lassign [spare_pin_point [$spare_block findBTerm [lindex $spare_outputs 0]]] x y
    spare_place $pin_tie $x $y
    $pin_tie setDoNotTouch 1
}

# spare inputs of the partitions
# Each gets a tie-low cell of its own beside the pin, in place of the
# constant of the netlist, so that a metal change can cut it. Spare outputs
# stay open.
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match spare_in* $pin]} {
            continue
        }
        set former [$iterm getNet]
        $iterm disconnect
        if {$former ne "NULL"} {
            spare_remove_driver $former
        }
        regexp {\[(\d+)\]} $pin -> bit
        set name spare_pin_tiein_[$inst getName]_$bit
        set tie [odb::dbInst_create $spare_block [spare_master TIELOx1] $name]
        set net [spare_net ${name}_low]
        spare_connect $tie L $net
        $iterm connect $net
        set box [$iterm getBBox]
        spare_place $tie [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + $::spare_dbu}]
        $tie setDoNotTouch 1
        puts "spares: [$inst getName]/$pin on $name"
    }
}

# The tie nets are held once every pin is on them, since a held net takes
# no new pin.
foreach net [$spare_block getNets] {
    if {[regexp {^spare_.*_(low|high)$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}

global_connect
set spare_count 0
foreach inst [$spare_block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr spare_count
    }
}
puts "spares: $spare_count cells"
