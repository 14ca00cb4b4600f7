# Clock arrivals do not depend on the port budgets, so the constraints are
# read as before the tree. That skips their search for each clock's mean
# arrival, which takes two minutes on the whole hierarchy.
set ::clock_tree_built 0
source flow/checks/flat_load.tcl

set failures {}
set limits [dict create insertion $::env(CLOCK_INSERTION_LIMIT) gate $::env(CLOCK_GATE_LIMIT) \
                domain $::env(CLOCK_DOMAIN_SKEW_LIMIT) hierarchy $::env(CLOCK_SKEW_LIMIT)]

# clock slew limits
# No slew is measured here, so a limit on the clock paths must not be set
# without a check of its own.
set written [file rootname $::env(FLAT_REPORT)]_constraints.sdc
write_sdc $written
set file [open $written]
foreach line [split [read $file] \n] {
    if {[regexp {^set_max_transition .*-clock_path} $line]} {
        lappend failures "clock slew limit that this report does not measure: $line"
    }
}
close $file
file delete $written

# regional and inferred gates
# The inferred gates, named by synthesis, stand at either level and belong to
# the region whose tree clocks them.
set gates {}
set inferred {}
foreach cell [get_cells -hierarchical -quiet -filter "is_clock_gate == 1" *] {
    set name [get_full_name $cell]
    if {[regexp {^u_gate_(port|buffer|line)(\d+)\.u_icg$} $name -> kind index]} {
        dict set gates $kind$index $cell
    } elseif {[regexp {^(u_port\d+/)?clockgate\$_\d+$} $name]} {
        dict set inferred $name $cell
    } else {
        lappend failures "clock gate $name is neither a regional nor an inferred gate"
    }
}

# register and SRAM clock pins that a clock pin reaches
proc clock_sinks {from} {
    set sinks {}
    foreach pin [get_fanout -from $from -endpoints_only] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set cell [get_property $pin instance]
        if {[get_property $pin is_register_clock]
            || ([get_property $cell is_memory] && [get_property [get_property $pin liberty_port] is_clock])} {
            lappend sinks $pin
        }
    }
    return $sinks
}

# the region and pin of every sink by name, and each region's clock and content
set region_of {}
set regions {}
proc add_region {region clock content sinks} {
    global region_of regions failures
    dict set regions $region [list $clock $content]
    foreach pin $sinks {
        set name [get_full_name $pin]
        if {[dict exists $region_of $name] && [lindex [dict get $region_of $name] 0] ne $region} {
            lappend failures "$name is in regions [lindex [dict get $region_of $name] 0] and $region"
        }
        dict set region_of $name [list $region $pin]
    }
}

# gated regions, with each partition behind its own gates
foreach partition $partitions {
    if {![regexp {^u_port(\d+)$} $partition -> index]} {
        error "partition instance $partition has no port number"
    }
    foreach {kind partition_pin content} {port core_clk "partition core side" buffer "" "SRAM pair and top logic" line rx_clk "partition line side"} {
        if {![dict exists $gates $kind$index]} {
            lappend failures "no $kind gate for $partition"
            continue
        }
        set output [get_pins [get_full_name [dict get $gates $kind$index]]/GCLK]
        set source [get_name [lindex [get_property $output clocks] 0]]
        set sinks [clock_sinks $output]
        if {$partition_pin ne ""} {
            set pin [get_pins $partition/$partition_pin]
            set reached [lmap reach [get_fanout -from $output] { get_full_name $reach }]
            set drivers {}
            foreach driver [get_pins -of_objects [get_nets -of_objects $pin]] {
                if {[get_property $driver direction] eq "output"} {
                    lappend drivers [get_full_name $driver]
                }
            }
            if {[llength $drivers] != 1 || [lindex $drivers 0] ni $reached} {
                lappend failures "$partition/$partition_pin is not behind gate $kind$index"
            }
            lappend sinks {*}[clock_sinks $pin]
        }
        add_region $kind$index $source $content $sinks
    }
}

# free regions at the top, from each clock port
set origins {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_ports $name]
    dict set origins $name [get_property $port arrival_max_rise]
    set free {}
    foreach pin [clock_sinks $port] {
        if {![dict exists $region_of [get_full_name $pin]]} {
            lappend free $pin
        }
    }
    add_region $name $name "top, free" $free
}

# registers and SRAM pins behind each inferred gate
set banks {}
set gated {}
dict for {name cell} $inferred {
    set sinks [clock_sinks [get_pins $name/GCLK]]
    if {![llength $sinks]} {
        lappend failures "inferred gate $name clocks no register"
        continue
    }
    dict set banks $name $sinks
    foreach pin $sinks {
        dict lappend gated [get_full_name $pin] $name
    }
}
dict for {name behind} $gated {
    if {[llength $behind] > 1} {
        lappend failures "$name is behind [llength $behind] inferred gates in series: [join $behind {, }]"
    }
}

# every register and SRAM clock pin in a region
set missing {}
set memory_clocks {}
foreach cell [get_cells -hierarchical -quiet -filter "is_memory == 1" *] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "input" && [get_property [get_property $pin liberty_port] is_clock]} {
            lappend memory_clocks $pin
        }
    }
}
foreach pin [concat [all_registers -clock_pins] $memory_clocks] {
    if {![dict exists $region_of [get_full_name $pin]]} {
        lappend missing [get_full_name $pin]
    }
}
if {[llength $missing]} {
    lappend failures "[llength $missing] register or SRAM clock pins in no region, such as [lrange $missing 0 4]"
}

# registers and SRAM pins that must never be gated
# The patterns name registers by their flat instance names.
set registers {}
dict for {name entry} $region_of {
    set cell [get_property [lindex $entry 1] instance]
    if {![get_property $cell is_memory]} {
        lappend registers [get_full_name $cell] $name
    }
}
if {![llength $::env(FLAT_CLOCK_GATE_EXCEPT)]} {
    lappend failures "FLAT_CLOCK_GATE_EXCEPT names no register that must never be gated"
}
set exception_rows {}
foreach pattern $::env(FLAT_CLOCK_GATE_EXCEPT) {
    set named 0
    set behind {}
    foreach {cell name} $registers {
        if {[string match $pattern $cell]} {
            incr named
            if {[dict exists $gated $name]} {
                lappend behind "$cell behind [lindex [dict get $gated $name] 0]"
            }
        }
    }
    lappend exception_rows [format "%-36s %9d %6d" $pattern $named [llength $behind]]
    if {!$named} {
        lappend failures "must never be gated, $pattern: names no register"
    } elseif {[llength $behind]} {
        lappend failures "must never be gated, $pattern: [llength $behind] of $named registers behind inferred gates, such as [lindex $behind 0]"
    }
}
set behind {}
foreach pin $memory_clocks {
    set name [get_full_name $pin]
    if {[dict exists $gated $name]} {
        lappend behind "$name behind [lindex [dict get $gated $name] 0]"
    }
}
lappend exception_rows [format "%-36s %9d %6d" "SRAM clock pins" [llength $memory_clocks] [llength $behind]]
if {[llength $behind]} {
    lappend failures "must never be gated, SRAM clock pins: [llength $behind] of [llength $memory_clocks] behind inferred gates, such as [lindex $behind 0]"
}

# late rising arrival from the clock port
proc arrival {pin clock} {
    global origins
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
        error "no arrival of $clock at [get_full_name $pin]: $time"
    }
    return [expr {$time - [dict get $origins $clock]}]
}

# least, mean and greatest of {name time} pairs
proc spread {times} {
    set values [lmap {name time} $times { set time }]
    list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]
}

# insertion by region
set times {}
dict for {name entry} $region_of {
    lassign $entry region pin
    set clock [lindex [dict get $regions $region] 0]
    dict lappend times $region $name [arrival $pin $clock]
}
set order {}
foreach prefix {core_clk port buffer line rx_clk reg_clk} {
    lappend order {*}[lsort -dictionary [lsearch -all -inline -regexp [dict keys $regions] "^$prefix\\d*$"]]
}
set insertion_rows {}
foreach region $order {
    lassign [dict get $regions $region] clock content
    if {![dict exists $times $region]} {
        lappend failures "region $region has no sinks"
        continue
    }
    set pairs [dict get $times $region]
    set srams 0
    foreach {name time} $pairs {
        if {[get_property [get_property [lindex [dict get $region_of $name] 1] instance] is_memory]} {
            incr srams
        }
    }
    lassign [spread $pairs] least mean greatest
    set over [expr {$greatest > [dict get $limits insertion]}]
    lappend insertion_rows [format "%-9s %-9s %-25s %6d %5d %7.1f %7.1f %8.1f %6.0f%s" \
                                $region $clock $content [expr {[llength $pairs] / 2}] $srams \
                                $least $mean $greatest [dict get $limits insertion] [expr {$over ? "  over" : ""}]]
    if {$over} {
        lappend failures [format "insertion %s: %.1f ps" $region $greatest]
    }
}

# gated and direct flops by region
# Gated flops are behind an inferred gate, direct ones on the region's tree
# alone. The tree clocks each inferred gate early by its subtree, so that both
# arrive together.
set split_rows {}
foreach region $order {
    if {![dict exists $times $region]} {
        continue
    }
    set parts [dict create gated {} direct {}]
    foreach {name time} [dict get $times $region] {
        if {![get_property [get_property [lindex [dict get $region_of $name] 1] instance] is_memory]} {
            dict lappend parts [expr {[dict exists $gated $name] ? "gated" : "direct"}] $name $time
        }
    }
    set row [format "%-9s" $region]
    set means {}
    foreach part {gated direct} {
        set pairs [dict get $parts $part]
        if {[llength $pairs]} {
            lassign [spread $pairs] least mean greatest
            append row [format "  %6d %7.1f %7.1f %8.1f" [expr {[llength $pairs] / 2}] $least $mean $greatest]
            lappend means $mean
        } else {
            append row [format "  %6d %7s %7s %8s" 0 - - -]
        }
    }
    if {[llength $means] == 2} {
        append row [format " %7.1f" [expr {[lindex $means 0] - [lindex $means 1]}]]
    }
    lappend split_rows $row
}

# inferred gates by level and clock
# The subtree delay is each register's arrival less that of its gate's clock
# pin. The partitions' line clocks share a row.
set groups {}
dict for {name sinks} $banks {
    set level [expr {[string match */* $name] ? $::env(FLAT_PORT_DESIGN) : $::env(FLAT_TOP_DESIGN)}]
    set pin [get_pins $name/CLK]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set start [arrival $pin $clock]
    set delays {}
    foreach sink $sinks {
        lappend delays $name [expr {[arrival $sink $clock] - $start}]
    }
    if {$level eq $::env(FLAT_PORT_DESIGN)} {
        regsub {\d+$} $clock "" clock
    }
    dict lappend groups [list $level $clock] [list [llength $sinks] $start $delays]
}
set inferred_rows {}
foreach level [list $::env(FLAT_TOP_DESIGN) $::env(FLAT_PORT_DESIGN)] {
    set copies [expr {$level eq $::env(FLAT_PORT_DESIGN) ? [llength $partitions] : 1}]
    set keys [lsort [lsearch -all -inline -index 0 -exact [dict keys $groups] $level]]
    if {![llength $keys]} {
        lappend inferred_rows [format "%-12s %-9s %6d %6d %5s %5s %7s %7s %7s %7s %8s" $level - $copies 0 - - - - - - -]
    }
    foreach key $keys {
        set entries [dict get $groups $key]
        set sizes [lmap entry $entries { lindex $entry 0 }]
        set starts [lmap entry $entries { lindex $entry 1 }]
        set delays [concat {*}[lmap entry $entries { lindex $entry 2 }]]
        lassign [spread $delays] least mean greatest
        lappend inferred_rows [format "%-12s %-9s %6d %6d %5d %5d %7.1f %7.1f %7.1f %7.1f %8.1f" \
                                   {*}$key $copies [llength $entries] \
                                   [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] \
                                   [tcl::mathfunc::min {*}$starts] [tcl::mathfunc::max {*}$starts] \
                                   $least $mean $greatest]
    }
}

# regional gate clock pins
set gate_rows {}
foreach region [lsort -dictionary [dict keys $gates]] {
    set cell [dict get $gates $region]
    set pin [get_pins [get_full_name $cell]/CLK]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set time [arrival $pin $clock]
    set over [expr {$time > [dict get $limits gate]}]
    lappend gate_rows [format "%-20s %-9s %8.1f %6.0f%s" [get_full_name $cell] $clock $time \
                           [dict get $limits gate] [expr {$over ? "  over" : ""}]]
    if {$over} {
        lappend failures [format "gate %s: %.1f ps" [get_full_name $cell] $time]
    }
}

# skew within each partition domain, and on core_clk over both levels
set domains {}
foreach partition $partitions {
    regexp {(\d+)$} $partition -> index
    foreach {region clock} [list port$index core_clk line$index rx_clk] {
        set pairs {}
        if {[dict exists $times $region]} {
            foreach {name time} [dict get $times $region] {
                if {[string match $partition/* $name]} {
                    lappend pairs $name $time
                }
            }
        }
        lappend domains "$partition $clock" domain $pairs
    }
}
set pairs {}
dict for {region entry} $regions {
    if {[lindex $entry 0] eq "core_clk" && [dict exists $times $region]} {
        lappend pairs {*}[dict get $times $region]
    }
}
lappend domains "core_clk, both levels" hierarchy $pairs

set skew_rows {}
foreach {label limit pairs} $domains {
    if {![llength $pairs]} {
        lappend failures "no sinks for skew of $label"
        continue
    }
    lassign [spread $pairs] least mean greatest
    set skew [expr {$greatest - $least}]
    set over [expr {$skew > [dict get $limits $limit]}]
    lappend skew_rows [format "%-22s %6d %7.1f %8.1f %6.1f %6.0f%s" $label [expr {[llength $pairs] / 2}] \
                           $least $greatest $skew [dict get $limits $limit] [expr {$over ? "  over" : ""}]]
    if {$over} {
        lappend failures [format "skew %s: %.1f ps" $label $skew]
    }
}

# report
set report [open $::env(FLAT_REPORT) w]
puts $report "Clock insertion delay and skew of $::env(FLAT_TOP_DESIGN) with its partitions"
puts $report "Corner $::env(FLAT_CORNER), constraints $::env(FLAT_SDC), late rising arrivals in ps from each clock port"
puts $report "Parasitics of the top from $::env(FLAT_TOP_SPEF)"
puts $report "Parasitics of [join $partitions {, }] from $::env(FLAT_PORT_SPEF)"
puts $report "[dict size $region_of] register and SRAM clock pins in regions, [llength $missing] in none,\
    [dict size $gated] behind [dict size $banks] inferred gates"
puts $report ""
puts $report "Insertion delay to every register and SRAM clock pin"
puts $report ""
puts $report "region    clock     content                    sinks  SRAM   least    mean greatest  limit"
puts $report [join $insertion_rows \n]
puts $report ""
puts $report "Flops behind an inferred gate (gated) and on the region's tree alone (direct)"
puts $report ""
puts $report "           gated                            direct                             mean"
puts $report "region     flops   least    mean greatest   flops   least    mean greatest     gap"
puts $report [join $split_rows \n]
puts $report ""
puts $report "Inferred gates by level and clock, clock pin arrival and subtree delay to their registers"
puts $report ""
puts $report "                                      bank         clock pin           subtree"
puts $report "level        clock     copies  gates least  most   least    most   least    mean greatest"
puts $report [join $inferred_rows \n]
puts $report ""
puts $report "Registers that must never be gated (FLAT_CLOCK_GATE_EXCEPT) and SRAM clock pins"
puts $report ""
puts $report "pattern                              registers  gated"
puts $report [join $exception_rows \n]
puts $report ""
puts $report "Regional gate clock pins"
puts $report ""
puts $report "gate                 clock      arrival  limit"
puts $report [join $gate_rows \n]
puts $report ""
puts $report "Skew, greatest minus least arrival"
puts $report ""
puts $report "domain                  sinks   least greatest   skew  limit"
puts $report [join $skew_rows \n]
puts $report ""
foreach failure $failures {
    puts $report "FAIL $failure"
}
puts $report "clock report: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $report

if {[llength $failures]} {
    exit 1
}
