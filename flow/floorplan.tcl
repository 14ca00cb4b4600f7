source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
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

# outline
# Each flop is counted at the area of its scan twin, as it is swapped after
# this stage.
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set cell_area [expr {$cell_area + [master_area [$db findMaster $twin]]}]
        incr flops
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}

set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set allowance [expr {(1 + $::env(PLACE_GROWTH) / 100.0) * (1 + $::env(TREE_HOLD_ALLOWANCE) / 100.0)}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set row_height $::env(ROW_HEIGHT)
set site_width $::env(SITE_WIDTH)

# Taps follow from the core's width, so the size is found in two passes.
set tap_area 0.0
for {set pass 0} {$pass < 2} {incr pass} {
    set core_area [expr {($cell_area * $allowance + $tap_area) / $utilization}]
    set rows [expr {int(ceil(sqrt($core_area * $::env(CORE_ASPECT_RATIO)) / $row_height))}]
    set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
    set core_width [expr {$sites * $site_width}]
    set taps_per_row [expr {ceil($core_width / (2.0 * $::env(TAP_DISTANCE))) + 2}]
    set tap_area [expr {$rows * $taps_per_row * [master_area $tap_master]}]
}
puts [format "outline: %d flops, %.1f um2 of scan-mapped cells, %.1f um2 of taps" \
          $flops $cell_area $tap_area]
puts [format "outline: core %.3f x %.3f um (%d rows of %d sites)" \
          $core_width [expr {$rows * $row_height}] $rows $sites]

# kept outline
# A level whose neighbours are built around its outline keeps it, as long as
# the rule above asks for no more rows or sites.
if {[info exists ::env(CORE_OUTLINE)] && $::env(CORE_OUTLINE) ne ""} {
    lassign [split $::env(CORE_OUTLINE) :] kept_rows kept_sites
    if {$kept_rows < $rows || $kept_sites < $sites} {
        error "outline: the kept core of $kept_rows rows of $kept_sites sites is smaller than the rule's"
    }
    set rows $kept_rows
    set sites $kept_sites
    set core_width [expr {$sites * $site_width}]
    puts [format "outline: kept core %.3f x %.3f um (%d rows of %d sites)" \
              $core_width [expr {$rows * $row_height}] $rows $sites]
}

initialize_floorplan -site $::env(PLACE_SITE) -rows $rows -sites $sites \
    -core_space $::env(CORE_MARGIN)
source $::env(MAKE_TRACKS)
align_tracks_to_rows
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# pins
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# port names of a pattern; name[a:b] stands for the bits a to b
proc port_names {pattern} {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $pattern -> bus first last]} {
        set names {}
        for {set bit $first} {$bit <= $last} {incr bit} {
            lappend names "$bus\[$bit\]"
        }
        return $names
    }
    return [lmap port [get_ports $pattern] {get_name $port}]
}

# spare ports
# They are taken off the pin placer and placed after the other pins, so that
# those keep the places that they had without spare pins.
set spare_ports {}
foreach variable {SPARE_INPUTS SPARE_OUTPUTS} {
    foreach item $::env($variable) {
        lappend spare_ports {*}[port_names [lindex [split $item @] 0]]
    }
}
foreach name $spare_ports {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        odb::dbBTerm_destroy $bterm
    }
}

# kept pins
# A level whose pins chip integration already holds places them from the list
# of that release's layout, and the spare pins beside them.
set pin_places [expr {[info exists ::env(PIN_PLACES)] ? $::env(PIN_PLACES) : ""}]
set placed_ports {}
if {$pin_places ne ""} {
    set stream [open $pin_places]
    foreach line [split [read $stream] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign $line name layer x y width height
        if {[$block findBTerm $name] eq "NULL"} {
            error "pins: $name of $pin_places is no port"
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        lappend placed_ports $name
    }
    close $stream
    puts "pins: [llength $placed_ports] from $pin_places"
}
foreach {edge variable length} [list top IO_NORTH $die_width bottom IO_SOUTH $die_width \
                                    left IO_WEST $die_height right IO_EAST $die_height] {
    if {$pin_places ne ""} {
        break
    }
    foreach item $::env($variable) {
        lassign [split $item @] pattern stretch
        lassign [split $stretch -] from to
        set names [port_names $pattern]
        if {![llength $names]} {
            error "pins: $pattern on $edge names no port"
        }
        lappend placed_ports {*}$names
        set region [format "%s:%.3f-%.3f" $edge [expr {$from * $length}] [expr {$to * $length}]]
        set_io_pin_constraint -pin_names $names -region $region
    }
}

set loose [lmap port [get_ports *] {
    set name [get_name $port]
    if {$name in $placed_ports || $name in $spare_ports} continue
    set name
}]
if {[llength $loose]} {
    error "pins: no edge for [join $loose { }]"
}

if {$pin_places eq ""} {
    place_pins -hor_layers $::env(IO_HOR_LAYER) -ver_layers $::env(IO_VER_LAYER)
}

# spare pins
# Each pin takes the layer, size and height of the neighbours named with it,
# beyond the outermost of them on the given side, one pin pitch apart with
# one pitch left free.
proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return $box
        }
    }
    error "pins: [$bterm getName] has no shape"
}

foreach {variable direction} {SPARE_INPUTS INPUT SPARE_OUTPUTS OUTPUT} {
    foreach item $::env($variable) {
        lassign [split $item @] pattern place
        lassign [split $place :] neighbours side
        set centres {}
        foreach bterm [$block getBTerms] {
            if {[string match $neighbours [$bterm getName]]} {
                set box [pin_box $bterm]
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
        if {[llength $centres] < 2} {
            error "pins: too few $neighbours pins beside $pattern"
        }
        set centres [lsort -integer $centres]
        set pitch [expr {[lindex $centres end] - [lindex $centres 0]}]
        foreach first [lrange $centres 0 end-1] second [lrange $centres 1 end] {
            set pitch [expr {min($pitch, $second - $first)}]
        }
        set layer [[$box getTechLayer] getName]
        set size [list [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        if {$side eq "west"} {
            set x [expr {[lindex $centres 0] - 2 * $pitch}]
            set step [expr {-$pitch}]
        } else {
            set x [expr {[lindex $centres end] + 2 * $pitch}]
            set step $pitch
        }
        foreach name [port_names $pattern] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            set bterm [odb::dbBTerm_create $net $name]
            $bterm setIoType $direction
            $bterm setSigType SIGNAL
            place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] $y] -pin_size $size
            puts [format "pins: %s on %s at %.3f um" $name $layer [expr {double($x) / $dbu}]]
            incr x $step
        }
    }
}

# taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME)

write_checkpoint_files floorplan
