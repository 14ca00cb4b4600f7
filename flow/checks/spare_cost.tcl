set report_path [file join $::env(REPORT_DIR) spare_cost.txt]
set netlist_path [file join $::env(REPORT_DIR) spare_cost.v]
set bound $::env(SPARE_DISTANCE)
set beside 1.0
set input_slew 25
set vt _ASAP7_75t_R

# an existing x1 driver with three RVT inputs as its load, the last of
# which the spare takes over
set driver_cell NAND2x1
set load_cells {INVx1 NOR2x1 NAND2x1}
set spare_gates {
    inverter INVx1
    nand NAND2x1
    nor NOR2x1
    aoi AOI21x1
    oai OAI21x1
    xor XOR2x1
    buffer BUFx4
}
set spare_flop SDFHx1

proc fail {text} {
    set report [open $::report_path a]
    puts $report "FAIL spare-cost: $text"
    close $report
    puts "FAIL spare-cost: $text"
    exit 1
}

file mkdir $::env(REPORT_DIR)
close [open $report_path w]

# libraries at the slow corner
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
set_thread_count 1

# cells and their pins
proc cell_pins {name} {
    set cell $name$::vt
    if {[get_lib_cells -quiet $cell] eq ""} {
        fail "$cell is in no library of SLOW_LIB_FILES"
    }
    if {[[ord::get_db] findMaster $cell] eq "NULL"} {
        fail "$cell is in no LEF of SC_LEF"
    }
    set inputs {}
    set outputs {}
    set clocks {}
    foreach port [get_lib_pins -of_objects [get_lib_cells $cell]] {
        set pin [get_property $port name]
        set direction [get_property $port direction]
        if {[get_property $port is_register_clock]} {
            lappend clocks $pin
        } elseif {$direction eq "input"} {
            lappend inputs $pin
        } elseif {$direction eq "output"} {
            lappend outputs $pin
        }
    }
    if {[llength $outputs] != 1 || ![llength $inputs]} {
        fail "$cell has [llength $outputs] outputs and [llength $inputs] data inputs"
    }
    list $cell $inputs [lindex $outputs 0] $clocks
}

foreach name [lsort -unique [concat $driver_cell $load_cells [dict values $spare_gates]]] {
    dict set pins $name [cell_pins $name]
}
dict set pins $spare_flop [cell_pins $spare_flop]
if {[llength [lindex [dict get $pins $spare_flop] 3]] != 1} {
    fail "$spare_flop$vt has no single clock pin"
}

# the next gate drives the three input pins that the driver drove
set fanout_load 0.0
foreach name $load_cells {
    lassign [dict get $pins $name] cell inputs
    set fanout_load [expr {$fanout_load + [get_property [get_lib_pins $cell/[lindex $inputs 0]] capacitance]}]
}

# netlist
# Each case is a path of its own from port a_CASE to port z_CASE. Inputs
# other than the path's are tied to the port side, which has no delay and
# so is not timed.
set cases {}
set ports {side clk}
set body {}

proc instance {name cell connections} {
    lassign [dict get $::pins $cell] master inputs output
    set terms {}
    foreach {pin net} $connections {
        lappend terms ".$pin\($net\)"
    }
    foreach pin $inputs {
        if {![dict exists $connections $pin]} {
            lappend terms ".$pin\(side\)"
        }
    }
    if {![dict exists $connections $output]} {
        lappend terms ".$output\(\)"
    }
    lappend ::body "  $master $name ([join $terms {, }]);"
}

proc driver_and_loads {case} {
    lassign [dict get $::pins $::driver_cell] master inputs output
    instance drv_$case $::driver_cell [list [lindex $inputs 0] a_$case $output n_$case]
    set index 0
    foreach cell [lrange $::load_cells 0 end-1] {
        instance load[incr index]_$case $cell [list [lindex [lindex [dict get $::pins $cell] 1] 0] n_$case]
    }
    lappend ::ports a_$case
}

proc next_gate {case net} {
    lassign [dict get $::pins [lindex $::load_cells end]] master inputs output
    instance next_$case [lindex $::load_cells end] [list [lindex $inputs 0] $net $output z_$case]
    lappend ::ports z_$case
}

driver_and_loads original
next_gate original n_original
dict set cases original {kind original}

foreach {function name} $spare_gates {
    lassign [dict get $pins $name] master inputs output
    foreach place {beside bound} {
        foreach pin $inputs {
            set case ${function}_${place}_$pin
            driver_and_loads $case
            instance spare_$case $name [list $pin n_$case $output m_$case]
            next_gate $case m_$case
            dict set cases $case [list kind gate function $function cell $name place $place pin $pin output $output]
        }
    }
}

lassign [dict get $pins $spare_flop] master inputs output clocks
foreach place {beside bound} {
    set case flop_$place
    instance spare_$case $spare_flop [list [lindex $clocks 0] clk $output m_$case]
    next_gate $case m_$case
    dict set cases $case [list kind flop function flop cell $spare_flop place $place pin [lindex $clocks 0] output $output]
}

set netlist [open $netlist_path w]
puts $netlist "module spare_cost ([join $ports {, }]);"
foreach port $ports {
    puts $netlist "  [expr {[string match z_* $port] ? {output} : {input}}] $port;"
}
dict for {case info} $cases {
    if {[dict get $info kind] ne "flop"} {
        puts $netlist "  wire n_$case;"
    }
    if {[dict get $info kind] ne "original"} {
        puts $netlist "  wire m_$case;"
    }
}
puts $netlist [join $body \n]
puts $netlist endmodule
close $netlist

read_verilog $netlist_path
link_design spare_cost
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# placement
# Every pin of a case lies on one horizontal line, so each leg is a straight
# run of the given length on the lowest signal layer, whose direction is
# horizontal.
set row_step [expr {8 * $::env(ROW_HEIGHT)}]
set width [expr {ceil(($bound + 10) / $::env(SITE_WIDTH)) * $::env(SITE_WIDTH)}]
set height [expr {([dict size $cases] + 1) * $row_step}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $::env(PLACE_SITE)

proc pin_at {inst pin x y} {
    place_inst -name $inst -location [list $x $y]
    lassign [[[$::block findInst $inst] findITerm $pin] getAvgXY] found px py
    if {!$found} {
        fail "no shape for $inst/$pin"
    }
    set dx [expr {$px / double($::dbu) - $x}]
    set dy [expr {$py / double($::dbu) - $y}]
    place_inst -name $inst -location [list [expr {$x - $dx}] [expr {$y - $dy}]]
}

proc pin_x {inst pin} {
    lassign [[[$::block findInst $inst] findITerm $pin] getAvgXY] found px py
    expr {$px / double($::dbu)}
}

set start 5.0
set y [expr {$row_step / 2}]
dict for {case info} $cases {
    set kind [dict get $info kind]
    if {$kind ne "flop"} {
        lassign [dict get $pins $driver_cell] master inputs output
        pin_at drv_$case $output $start $y
        set index 0
        foreach cell [lrange $load_cells 0 end-1] {
            incr index
            pin_at load${index}_$case [lindex [lindex [dict get $pins $cell] 1] 0] [expr {$start - $index}] $y
        }
    }
    set next_pin [lindex [lindex [dict get $pins [lindex $load_cells end]] 1] 0]
    if {$kind eq "original"} {
        pin_at next_$case $next_pin [expr {$start + $beside}] $y
    } else {
        set leg [expr {[dict get $info place] eq "bound" ? $bound : $beside}]
        set spare_in [dict get $info pin]
        pin_at spare_$case $spare_in [expr {$start + $leg}] $y
        pin_at next_$case $next_pin [expr {[pin_x spare_$case [dict get $info output]] - $leg}] $y
        dict set cases $case leg $leg
    }
    set y [expr {$y + $row_step}]
}

# constraints and wires
set lowest [[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)]
if {$lowest eq "NULL" || [$lowest getDirection] ne "HORIZONTAL"} {
    fail "$::env(MIN_ROUTING_LAYER) is no horizontal routing layer"
}
set layer [$lowest getName]
set rc_file [open $::env(SET_RC_TCL)]
set rc_text [read $rc_file]
close $rc_file
if {![regexp -line "^set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $rc_text -> layer_r layer_c]} {
    fail "no values of $layer in $::env(SET_RC_TCL)"
}

create_clock -name clk -period 1000 [get_ports clk]
create_clock -name vclk -period 1000
set_input_delay 0 -clock vclk [get_ports a_*]
set_output_delay 0 -clock vclk [get_ports z_*]
set_input_transition $input_slew [get_ports a_*]
set_clock_transition $input_slew [get_clocks clk]
set_load $fanout_load [get_ports z_*]
source $::env(SET_RC_TCL)
set_wire_rc -signal -layer $layer
set_estimate_model openroad
estimate_parasitics -placement

# Each net's wire must be the layer's capacitance over its length, which
# shows that the estimate took the layer's values and the straight runs.
proc check_wire {net length} {
    set wire [get_property [get_nets $net] wire_capacitance]
    set expected [expr {$length * $::layer_c}]
    if {![string is double -strict $wire] || abs($wire - $expected) > 0.02 * $expected + 0.01} {
        fail "$net has $wire fF of wire where $length um of $::layer give $expected fF"
    }
    return $wire
}

set spread [expr {[llength $load_cells] - 1}]
set leg_wire {}
dict for {case info} $cases {
    switch [dict get $info kind] {
        original {
            check_wire n_$case [expr {$beside + $spread}]
        }
        gate {
            check_wire n_$case [expr {[dict get $info leg] + $spread}]
            dict set leg_wire [dict get $info place] [check_wire m_$case [dict get $info leg]]
        }
        flop {
            check_wire m_$case [dict get $info leg]
        }
    }
}

# paths, one for each launch edge, read point by point
proc trace {case edge_option} {
    with_output_to_variable text {
        report_checks {*}$edge_option -to [get_ports z_$case] -fields input_pin -digits 3 -format full
    }
    set points {}
    foreach line [split $text \n] {
        if {[regexp {(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\(} $line -> delay arrival edge pin]} {
            dict set points $pin [list $edge $delay $arrival]
        }
    }
    return $points
}

proc point {points pin field case} {
    if {![dict exists $points $pin]} {
        fail "the path of $case does not pass $pin"
    }
    lindex [dict get $points $pin] [lsearch {edge delay arrival} $field]
}

proc edge_options {case kind} {
    if {$kind eq "flop"} {
        set output [dict get $::cases $case output]
        return [list [list -rise_through [get_pins spare_$case/$output]] [list -fall_through [get_pins spare_$case/$output]]]
    }
    list [list -rise_from [get_ports a_$case]] [list -fall_from [get_ports a_$case]]
}

lassign [dict get $pins $driver_cell] master driver_inputs driver_output
set driver_in drv_original/[lindex $driver_inputs 0]
set next_in [lindex [lindex [dict get $pins [lindex $load_cells end]] 1] 0]
set next_out [lindex [dict get $pins [lindex $load_cells end]] 2]

foreach option [edge_options original original] {
    set points [trace original $option]
    set key [lindex $option 0]
    dict set original $key driver [expr {[point $points drv_original/$driver_output arrival original] - [point $points $driver_in arrival original]}]
    dict set original $key wire [point $points next_original/$next_in delay original]
    dict set original $key next [point $points next_original/$next_out delay original]
    dict set original $key end [point $points z_original arrival original]
}

proc measure {case} {
    set info [dict get $::cases $case]
    set kind [dict get $info kind]
    set spare spare_$case
    set output [dict get $info output]
    set result {}
    foreach option [edge_options $case $kind] {
        set points [trace $case $option]
        set spare_out [point $points $spare/$output arrival $case]
        set next_at [point $points next_$case/$::next_in arrival $case]
        set figures [list \
            spare [point $points $spare/$output delay $case] \
            next [point $points next_$case/$::next_out delay $case] \
            end [point $points z_$case arrival $case] \
            load [get_property [get_nets [expr {$kind eq "flop" ? "m_$case" : "n_$case"}]] capacitance]]
        if {$kind eq "flop"} {
            lappend figures driver {} wires [expr {$next_at - $spare_out}]
        } else {
            set driver_in [point $points drv_$case/[lindex $::driver_inputs 0] arrival $case]
            set driver_out [point $points drv_$case/$::driver_output arrival $case]
            set spare_in [point $points $spare/[dict get $info pin] arrival $case]
            lappend figures driver [expr {$driver_out - $driver_in}] \
                wires [expr {$spare_in - $driver_out + $next_at - $spare_out}]
        }
        dict for {name value} $figures {
            if {$value ne "" && ![string is double -strict $value]} {
                fail "no $name figure for $case"
            }
        }
        dict set result [lindex $option 0] $figures
    }
    return $result
}

# Gates are held against the original path and the flop at the bound
# against the flop beside, edge for edge. For each function and place the
# input that costs most is kept, and for each of these the launch edge that
# costs most.
proc against {figures reference} {
    dict set figures next [expr {[dict get $figures next] - [dict get $reference next]}]
    dict set figures added [expr {[dict get $figures end] - [dict get $reference end]}]
    if {[dict get $figures driver] ne ""} {
        dict set figures driver [expr {[dict get $figures driver] - [dict get $reference driver]}]
    }
    return $figures
}

set measured {}
dict for {case info} $cases {
    if {[dict get $info kind] ne "original"} {
        dict set measured $case [measure $case]
    }
}

set rows {}
dict for {case info} $cases {
    set kind [dict get $info kind]
    if {$kind eq "original"} {
        continue
    }
    dict for {key figures} [dict get $measured $case] {
        if {$kind eq "gate"} {
            set figures [against $figures [dict get $original $key]]
        } elseif {[dict get $info place] eq "bound"} {
            set figures [against $figures [dict get $measured flop_beside $key]]
        } else {
            dict set figures next {}
            dict set figures added {}
        }
        set rank [dict get $figures [expr {[dict get $figures added] eq "" ? "end" : "added"}]]
        set group [list [dict get $info function] [dict get $info place]]
        if {![dict exists $rows $group] || $rank > [dict get $rows $group rank]} {
            dict set rows $group [dict merge $info $figures [list rank $rank]]
        }
    }
}

# report
proc figure {value {sign 1}} {
    if {$value eq ""} {
        return -
    }
    set value [expr {round($value * 10) / 10.0}]
    format [expr {$sign && $value != 0 ? "%+.1f" : "%.1f"}] $value
}

set worst_original [lindex [lsort -real -decreasing -index 1 [lmap key [dict keys $original] {list $key [dict get $original $key end]}]] 0 0]
set report [open $report_path a]
puts $report "spare cells at SS (SLOW_LIB_FILES), wires estimated on $layer"
puts $report [format "%s %.4f kohm/um, %.4f fF/um, a %g um leg %.2f fF and a %g um leg %.2f fF of wire" \
    $layer $layer_r $layer_c $bound [dict get $leg_wire bound] $beside [dict get $leg_wire beside]]
puts $report [format "input slew %g ps, driver %s%s with %s%s as load, %.2f fF of pins at the next gate's output" \
    $input_slew $driver_cell $vt [join $load_cells {, }] $vt $fanout_load]
puts $report [format "original path: driver %.1f ps, wire %.1f ps, next gate %.1f ps, driver load %.2f fF" \
    [dict get $original $worst_original driver] [dict get $original $worst_original wire] \
    [dict get $original $worst_original next] [get_property [get_nets n_original] capacitance]]
puts $report ""
puts $report [format "%-9s %-20s %-4s %-7s %5s %7s %7s %7s %7s %7s %7s" \
    function cell pin place leg_um load_fF driver spare wires next added]
dict for {group row} $rows {
    puts $report [format "%-9s %-20s %-4s %-7s %5.1f %7.2f %7s %7s %7s %7s %7s" \
        [dict get $row function] [dict get $row cell]$vt [dict get $row pin] [dict get $row place] \
        [expr {[dict get $row place] eq "bound" ? $bound : $beside}] [dict get $row load] \
        [figure [dict get $row driver]] [figure [dict get $row spare] 0] [figure [dict get $row wires] 0] \
        [figure [dict get $row next]] [figure [dict get $row added]]]
}
puts $report ""
puts $report "Delays are in ps, on the input and launch edge that cost most."
puts $report "Driver and next are the changes of the driver and the next gate against the original path."
puts $report "Spare is the gate's delay with its leg back, for the flop clock to output."
puts $report "Wires are both legs, for the flop its leg to the next gate."
puts $report "Added is the change at the next gate's output, for the flop that of the bound over beside."
puts $report "Load is the driver's net, for the flop its output's."
close $report

set report [open $report_path]
puts [read $report]
close $report
