source flow/load.tcl
source flow/athenry_odm/geometry.tcl
set_thread_count 4

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set report [open $::env(REPORT_DIR)/floorplan.txt w]

# partitions and SRAMs, by name and master
set ports [instances_by_pattern {^u_port(\d+)$}]
set port_count [dict size $ports]
set port_master [[dict get $ports 0] getMaster]
set port_width [$port_master getWidth]
set port_height [$port_master getHeight]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]
        && [regexp {u_path(\d+)\M.*u_macro_(high|low)$} [$inst getName] -> index half]} {
        dict set srams $index $half $inst
    }
}
set sram_master [[dict get $srams 0 high] getMaster]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]
set sram_count [expr {2 * [dict size $srams]}]

# placement and track grids
# Blocks stand on a common multiple of the site and of every routing pitch up
# to the top layer, so that the partitions' pins and tracks stay in step with
# the top's. The SRAMs need it only across their M4 pins.
set site [find_site $::env(PLACE_SITE)]
set site_width [$site getWidth]
set row_height [$site getHeight]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set x_grid $site_width
set y_grid $row_height
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
        continue
    }
    if {[$layer getDirection] eq "VERTICAL"} {
        set x_grid [lcm $x_grid [$layer getPitch]]
    } else {
        set y_grid [lcm $y_grid [$layer getPitch]]
    }
}
set sram_y_grid [lcm $row_height [[$tech findLayer M4] getPitch]]

# partition row
set margin [dbu $::env(CORE_MARGIN)]
set halo [dbu $::env(BLOCK_HALO)]
set channel_target [dbu $::env(CHANNEL_TARGET)]
set core_x0 $margin
set core_y0 $margin
set port_x0 [align_up [expr {$core_x0 + $channel_target}] $x_grid]
set port_pitch [align_up [expr {$port_width + $channel_target}] $x_grid]
set channel [expr {$port_pitch - $port_width}]
if {$channel > [dbu $::env(CHANNEL_LIMIT)]} {
    error "floorplan: channel of [microns $channel] um, over $::env(CHANNEL_LIMIT) um"
}
set port_y [align_up [expr {$core_y0 + [dbu $::env(SOUTH_STRIP)]}] $y_grid]
set port_top [expr {$port_y + $port_height}]
set port_east [expr {$port_x0 + ($port_count - 1) * $port_pitch + $port_width}]
set core_x1 [expr {$core_x0 + [align_up [expr {$port_east - $core_x0}] $site_width]}]

# SRAM pair gap
# Each pin edge keeps room for the read register and the hold buffers of
# every driven input at the density given.
set buffer_area [[find_master $::env(HOLD_BUFFER_CELL)] getArea]
set flop_area [[find_master [scan_twin DFFHQNx1_ASAP7_75t_R]] getArea]
set sram_inputs 0
set sram_outputs 0
foreach iterm [[dict get $srams 0 high] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [constant_net $net]} {
        continue
    }
    if {[$iterm isInputSignal]} {
        incr sram_inputs
    } elseif {[$iterm isOutputSignal]} {
        incr sram_outputs
    }
}
set edge_area [expr {$sram_inputs * $::env(HOLD_BUFFERS_PER_INPUT) * $buffer_area + $sram_outputs * $flop_area}]
set edge_depth [expr {round($edge_area / ($::env(SRAM_EDGE_DENSITY) / 100.0 * $sram_height))}]
set sram_gap [align_up [expr {2 * ($edge_depth + $halo)}] $site_width]

# band
# The rows above the SRAMs grow until the top's cells, scan-mapped and with
# the allowance for hold buffers and the tree, fill no more than the limit of
# the band's own rows. The strip and the channels are left out, since only
# the line logic belongs there.
set cell_area 0.0
set flop_cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [find_master $twin]
        set flop_cell_area [expr {$flop_cell_area + [$master getArea]}]
    }
    set cell_area [expr {$cell_area + [$master getArea]}]
}
set hold_area [expr {$sram_count * $sram_inputs * $::env(HOLD_BUFFERS_PER_INPUT) * $buffer_area}]
set needed_area [expr {($cell_area + $hold_area) * (1 + $::env(TREE_HOLD_ALLOWANCE) / 100.0)}]
set sram_y [align_up [expr {$port_top + [dbu $::env(BAND_BELOW)]}] $sram_y_grid]
set band_above [dbu $::env(BAND_ABOVE)]
set sram_keepout [expr {double($sram_width + 2 * $halo) * ($sram_height + 2 * $halo)}]
set band_y0 [expr {$port_top + $halo}]
while 1 {
    set core_y1 [expr {$core_y0 + [align_up [expr {$sram_y + $sram_height + $band_above - $core_y0}] $row_height]}]
    set row_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $band_y0) - $sram_count * $sram_keepout}]
    set row_use [expr {$needed_area / $row_area}]
    if {$row_use <= $::env(ROW_USE_LIMIT) / 100.0} {
        break
    }
    incr band_above $row_height
}
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]

# abstract outline
# Chip integration's abstract fixes the die, so the band takes the rows that
# the abstract leaves, and its row use is reported against the sizing rule.
# A width other than the abstract's stops the floorplan.
if {$::env(ABSTRACT_DIE) ne ""} {
    lassign $::env(ABSTRACT_DIE) abstract_x1 abstract_y1
    set abstract_x1 [dbu $abstract_x1]
    set abstract_y1 [dbu $abstract_y1]
    if {$abstract_x1 != $die_x1} {
        error "floorplan: die width [microns $die_x1] um, the abstract's [microns $abstract_x1] um"
    }
    set sized_y1 $die_y1
    set core_y1 [expr {$abstract_y1 - $margin}]
    if {($core_y1 - $core_y0) % $row_height != 0 || $core_y1 < $sram_y + $sram_height + [dbu $::env(BAND_ABOVE)]} {
        error "floorplan: the abstract's height [microns $abstract_y1] um leaves no whole band over the SRAMs"
    }
    set row_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $band_y0) - $sram_count * $sram_keepout}]
    set row_use [expr {$needed_area / $row_area}]
    set die_y1 $abstract_y1
    puts $report [format "abstract die %.3f x %.3f um; the sizing rule alone gives %.3f um high" \
        [microns $die_x1] [microns $die_y1] [microns $sized_y1]]
}

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [microns $die_x1] [microns $die_y1]] \
    -core_area [list [microns $core_x0] [microns $core_y0] [microns $core_x1] [microns $core_y1]]
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

puts $report [format "die %.3f x %.3f um, core (%.3f %.3f) (%.3f %.3f) um" \
    [microns $die_x1] [microns $die_y1] [microns $core_x0] [microns $core_y0] [microns $core_x1] [microns $core_y1]]
puts $report [format "block grid %.3f x %.3f um, SRAM grid in y %.3f um" \
    [microns $x_grid] [microns $y_grid] [microns $sram_y_grid]]
puts $report [format "partition %s %.3f x %.3f um at a pitch of %.3f um, channels %.3f um" \
    [$port_master getName] [microns $port_width] [microns $port_height] [microns $port_pitch] [microns $channel]]
puts $report [format "south strip %.3f um, band %.3f um: %.3f um under the SRAMs and %.3f um over them" \
    [microns [expr {$port_y - $core_y0}]] [microns [expr {$core_y1 - $port_top}]] \
    [microns [expr {$sram_y - $port_top}]] [microns [expr {$core_y1 - $sram_y - $sram_height}]]]
puts $report [format "SRAM pins: %d driven inputs and %d outputs, %.3f um of each pin edge, a gap of %.3f um" \
    $sram_inputs $sram_outputs [microns $edge_depth] [microns $sram_gap]]
puts $report [format "top cells %.0f um2 scan-mapped (flops %.0f), %.0f um2 with hold buffers and tree, band rows %.0f um2, %.2f%% used (sizing rule %s%%)" \
    [area_microns $cell_area] [area_microns $flop_cell_area] [area_microns $needed_area] [area_microns $row_area] [expr {100 * $row_use}] $::env(ROW_USE_LIMIT)]

# partitions
dict for {index inst} $ports {
    set x [expr {$port_x0 + $index * $port_pitch}]
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $port_y]] -orientation R0
    $inst setPlacementStatus FIRM
    puts $report "[$inst getName] R0 at [bbox_microns [$inst getBBox]]"
}

# SRAM pairs
# Each pair stands over its partition's word pins with the pin edges facing
# each other across the gap, and the macro whose half of the word enters
# further west takes the west place.
dict for {index pair} $srams {
    set port [dict get $ports $index]
    set centre [lindex [pin_centre $port {^word_}] 0]
    set high_x [lindex [pin_centre $port {^word_data\[(6[4-9]|[7-9][0-9]|1[0-2][0-9])\]$}] 0]
    set low_x [lindex [pin_centre $port {^word_data\[([0-9]|[1-5][0-9]|6[0-3])\]$}] 0]
    if {$high_x <= $low_x} {
        set west [dict get $pair high]
        set east [dict get $pair low]
    } else {
        set west [dict get $pair low]
        set east [dict get $pair high]
    }
    set west_x [expr {$core_x0 + [align_down [expr {round($centre) - $sram_gap / 2 - $sram_width - $core_x0}] $site_width]}]
    set east_x [expr {$west_x + $sram_width + $sram_gap}]
    place_macro -macro_name [$west getName] -location [list [microns $west_x] [microns $sram_y]] -orientation MY
    place_macro -macro_name [$east getName] -location [list [microns $east_x] [microns $sram_y]] -orientation R0
    foreach inst [list $west $east] {
        $inst setPlacementStatus FIRM
        puts $report "[$inst getName] [$inst getOrient] at [bbox_microns [$inst getBBox]]"
    }
}

# channels
# Soft blockages keep the placer's spreading out of the channels beside the
# partitions, where the register block once landed and pulled a clock branch
# across a partition. Repair and tree buffers may still go there.
set channel_x0 $core_x0
dict for {index inst} $ports {
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block $channel_x0 $port_y [$box xMin] $port_top]
    $blockage setSoft
    puts $report [format "channel west of %s: %.3f um, soft blockage" [$inst getName] [microns [expr {[$box xMin] - $channel_x0}]]]
    set channel_x0 [$box xMax]
}
if {$core_x1 > $channel_x0} {
    set blockage [odb::dbBlockage_create $block $channel_x0 $port_y $core_x1 $port_top]
    $blockage setSoft
}

# SRAM pin columns
# Every SRAM pin is reached on M4 from its own edge. An M5 via on a pin needs
# an M4 patch of minimum area, which the router draws into the macro and
# against its obstruction, so M5 is kept out over the pin column.
set pin_column [dbu 0.1]
set m5 [$tech findLayer M5]
dict for {index pair} $srams {
    foreach inst [dict values $pair] {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MY"} {
            set x0 [expr {[$box xMax] - $pin_column}]
            set x1 [$box xMax]
        } else {
            set x0 [$box xMin]
            set x1 [expr {[$box xMin] + $pin_column}]
        }
        odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
    }
}

# core gate cluster
# The eight core_clk gates stand in a column at the west end of the band,
# where the trunks leave along the top of the partition row, and core_clk
# enters at its middle. Their enable flops join them after the scan swap.
set core_gates {}
foreach region {port buffer} {
    foreach index [lsort -integer [dict keys $ports]] {
        lappend core_gates [gate_cell $region $index]
    }
}
set cluster_y [expr {$core_y0 + [align_up [expr {$port_top + $halo - $core_y0}] $row_height]}]
set root_y [expr {$cluster_y + [llength $core_gates] * $row_height / 2}]

# pins
# The top keeps the pins of release 1.2, which chip integration's abstract of
# the block holds, as listed from that release's layout. Without the list,
# the pins are derived as below.
if {$::env(PIN_PLACES) ne ""} {
    set stream [open $::env(PIN_PLACES)]
    set placed_ports {}
    foreach line [split [read $stream] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign $line name layer x y width height
        if {[$block findBTerm $name] eq "NULL"} {
            error "pins: $name of $::env(PIN_PLACES) is no port"
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        lappend placed_ports $name
    }
    close $stream

    # A listed pin off the die's edge cannot be reached from the chip.
    foreach bterm [$block getBTerms] {
        set box [$bterm getBBox]
        if {[$box xMin] != 0 && [$box yMin] != 0 && [$box xMax] != $die_x1 && [$box yMax] != $die_y1} {
            error [format "pins: %s at (%.3f %.3f) is off the die's %.3f x %.3f um edge" [$bterm getName] \
                [microns [$box xMin]] [microns [$box yMin]] [microns $die_x1] [microns $die_y1]]
        }
    }
    foreach bterm [$block getBTerms] {
        if {![$bterm isSpecial] && [$bterm getName] ni $placed_ports} {
            error "pins: [$bterm getName] is not in $::env(PIN_PLACES)"
        }
    }
    puts $report "pins: [llength $placed_ports] from $::env(PIN_PLACES)"
} else {
    # south pins, each under the partition pin that it feeds
    set placed_ports {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[regexp {^rx_clk(\d+)$} $name -> index]} {
            set iterm [[dict get $ports $index] findITerm rx_clk]
        } elseif {[regexp {^line_} $name]} {
            set iterm [block_iterm [$bterm getNet]]
        } else {
            continue
        }
        if {$iterm eq ""} {
            error "pins: $name reaches no partition pin"
        }
        set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
        place_pin -pin_name $name -layer $::env(IO_VER_LAYER) -location [list [microns $x] 0] -force_to_die_boundary
        lappend placed_ports $name
    }

    place_pin -pin_name core_clk -layer $::env(IO_HOR_LAYER) -location [list 0 [microns $root_y]] -force_to_die_boundary
    lappend placed_ports core_clk

    # north and west pins
    dict for {index inst} $ports {
        set names {}
        foreach bterm [$block getBTerms] {
            if {[regexp [format {^cli_[a-z]+%d(\[|$)} $index] [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
        set box [$inst getBBox]
        set_io_pin_constraint -pin_names $names -region top:[microns [$box xMin]]-[microns [$box xMax]]
        lappend placed_ports {*}$names
    }
    set west_ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] ni $placed_ports} {
            lappend west_ports [$bterm getName]
        }
    }
    # The west pins stay on the band's part of the edge, clear of the channel
    # beside u_port0.
    set_io_pin_constraint -pin_names $west_ports -region left:[microns $band_y0]-[microns $core_y1]
    place_pins -hor_layers $::env(IO_HOR_LAYER) -ver_layers $::env(IO_VER_LAYER)
    puts $report [format "pins: %d on the south and north edges, %d on the west edge, core_clk at y %.3f um" \
        [llength $placed_ports] [llength $west_ports] [microns $root_y]]
}

# taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(BLOCK_HALO) -halo_width_y $::env(BLOCK_HALO)

# gates
# Core gates go up the cluster column and each line gate into the top row of
# the strip right under its partition's rx_clk pin.
set row_y $cluster_y
foreach gate $core_gates {
    place_free $gate $core_x0 $row_y
    puts $report "[$gate getName] at [bbox_microns [$gate getBBox]]"
    incr row_y $row_height
}
set strip_row [expr {$core_y0 + [align_down [expr {$port_y - $halo - $core_y0}] $row_height] - $row_height}]
dict for {index inst} $ports {
    set gate [gate_cell line $index]
    set pin [[$inst findITerm rx_clk] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax] - [[$gate getMaster] getWidth]) / 2}]
    place_free $gate $x $strip_row
    puts $report "[$gate getName] at [bbox_microns [$gate getBBox]]"
}

close $report
write_checkpoint_files floorplan
