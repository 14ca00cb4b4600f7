proc dbu {microns} {
    expr {round($microns * $::dbu)}
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc area_microns {value} {
    expr {double($value) / $::dbu / $::dbu}
}

proc bbox_microns {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc gcd {a b} {
    while {$b != 0} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}

proc lcm {a b} {
    expr {$a / [gcd $a $b] * $b}
}

proc align_up {value grid} {
    expr {(($value + $grid - 1) / $grid) * $grid}
}

proc align_down {value grid} {
    expr {($value / $grid) * $grid}
}

proc find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} {
            return $site
        }
    }
    error "no site $name"
}

# the scan twin of a flop master, or an empty string
proc scan_twin {master_name} {
    foreach pair $::env(SCAN_FLOP_MAP) {
        lassign [split $pair :] plain scan
        if {[string first $plain $master_name] == 0} {
            return $scan[string range $master_name [string length $plain] end]
        }
    }
    return ""
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    return $master
}

proc instances_by_pattern {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName] -> index]} {
            dict set found $index $inst
        }
    }
    return $found
}

proc constant_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1}]
}

# mean centre of a block instance's pins whose names match pattern
proc pin_centre {inst pattern} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[regexp $pattern [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        error "[$inst getName] has no pin matching $pattern"
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

# the pin of a hardened block on a net, or nothing
proc block_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return $iterm
        }
    }
    return ""
}

proc gate_cell {region index} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^u_gate_$region$index\\M" [$inst getName]]
                && [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            return $inst
        }
    }
    error "no clock gate cell for $region $index"
}

# the flop behind a gate's enable, through at most the inverter that a
# flop with only an inverted output needs
proc enable_flop {gate} {
    set net [[$gate findITerm ENA] getNet]
    for {set depth 0} {$depth < 3} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "[$gate getName] enable has no driver"
        }
        if {[[$driver getMaster] isSequential]} {
            return $driver
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    error "[$gate getName] enable does not come from a flop"
}

# lock a cell into the first free sites of the row at y, searching from x in
# steps of one site; with displace, cells that are not fixed give way and are
# left to be placed again
proc place_free {inst x y {step 1} {displace 0}} {
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set row ""
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && $x + $width <= [$box xMax]} {
            set row $candidate
        }
    }
    if {$row eq ""} {
        error "no row at [microns $x] [microns $y] um for [$inst getName]"
    }
    set site_width [[$row getSite] getWidth]
    set row_x0 [[$row getBBox] xMin]
    set row_x1 [[$row getBBox] xMax]
    set x [expr {$row_x0 + (($x - $row_x0) / $site_width) * $site_width}]
    set obstacles {}
    set movable {}
    foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isPlaced]} {
            continue
        }
        set box [$other getBBox]
        if {[$box yMin] >= $y + $height || [$box yMax] <= $y} {
            continue
        }
        if {$displace && [$other getPlacementStatus] eq "PLACED"} {
            lappend movable [list [$box xMin] [$box xMax] $other]
        } else {
            lappend obstacles [list [$box xMin] [$box xMax]]
        }
    }
    while {$x >= $row_x0 && $x + $width <= $row_x1} {
        set free 1
        foreach span $obstacles {
            if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                set free 0
                break
            }
        }
        if {$free} {
            foreach span $movable {
                if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                    [lindex $span 2] setPlacementStatus NONE
                }
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            return $x
        }
        incr x [expr {$step * $site_width}]
    }
    error "no free sites for [$inst getName] in the row at [microns $y] um"
}

# least and greatest insertion of a partition clock at SS, from the
# partition's own clock tree report after its ECO stage
proc partition_insertion {clock} {
    set stream [open $::env(PORT_INSERTION_REPORT)]
    set text [read $stream]
    close $stream
    set pattern "\nss $clock clock tree\n.*?\n *(\[0-9.\]+) +(\[0-9.\]+) latency\n"
    if {![regexp $pattern $text -> least greatest]} {
        error "no SS insertion of $clock in $::env(PORT_INSERTION_REPORT)"
    }
    list $least $greatest
}
