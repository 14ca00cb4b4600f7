# The constraints count the port budgets from the mean clock arrival at the
# port registers, and measure it only once the tree is built. Flat, that mean
# takes in the partitions' registers and the SRAMs' read clocks as well, so
# its reference pins differ from those of the top timed alone.
set ::clock_tree_built 1
source flow/checks/flat_load.tcl

set mode $::env(FLAT_MODE)
set failures {}

# every register clocked
with_output_to_variable unclocked { check_setup -no_clock }
if {[string trim $unclocked] ne ""} {
    lappend failures "unclocked registers: [string trim $unclocked]"
}

# port budget references
set references {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {![dict exists $words -reference_pin]} {
        lappend failures "$name: port budgets count from the ideal clock"
        continue
    }
    lappend references [format "  %-9s mean %7.1f ps, reference %s" \
                            $name [mean_clock_arrival $name] [get_full_name [dict get $words -reference_pin]]]
}

# {group {slack ...}} of every endpoint's worst path
proc endpoint_slacks {delay} {
    with_output_to_variable text {
        report_checks -path_delay $delay -format end -no_line_splits \
            -group_path_count 100000000 -endpoint_path_count 1
    }
    set slacks {}
    set group ""
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^(?:max|min)_delay/(?:setup|hold) group (.+)$} $line -> group]} {
            dict set slacks $group {}
            continue
        }
        if {[regexp {^\s+Required\s+Actual$|^Endpoint\s+Delay\s+Delay\s+Slack$|^-+$} $line]} {
            continue
        }
        if {$group ne "" && [regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $line -> required actual slack]} {
            dict lappend slacks $group $slack
            continue
        }
        error "unread line in the $delay timing report: $line"
    }
    return $slacks
}

set rows {}
foreach {check delay} {setup max hold min} {
    set slacks [endpoint_slacks $delay]
    set groups [lmap clock [all_clocks] { get_name $clock }]
    foreach group [lsort [dict keys $slacks]] {
        if {$group ni $groups} {
            lappend groups $group
        }
    }
    foreach group $groups {
        if {![dict exists $slacks $group] || ![llength [dict get $slacks $group]]} {
            lappend failures "$group $check: no endpoint is timed"
            continue
        }
        set values [dict get $slacks $group]
        set worst [tcl::mathfunc::min {*}$values]
        set total 0.0
        set failing 0
        foreach slack $values {
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        lappend rows [format "%-5s %-3s %-11s %-5s %9.1f %11.1f %8d %10d" \
                          $mode $corner $group $check $worst $total $failing [llength $values]]
        if {$failing} {
            lappend failures [format "%s %s: %d endpoints, WNS %.1f ps" $group $check $failing $worst]
        }
    }
}

# clock gate enables
# The enables are timed against each gate's clock pin like register data, and
# so also stand in the table above; here they are taken gate by gate, setup
# at SS and hold at FF. Every gate's test enable must follow scan_en: 0 in
# the functional mode, 1 in shift.
set gating_check [dict get {ss setup ff hold} $corner]
set gating_delay [dict get {setup max hold min} $gating_check]
set scan_value [dict get {func 0 shift 1} $mode]
set gating {inferred {} regional {}}
foreach cell [get_cells -hierarchical -quiet -filter "is_clock_gate == 1" *] {
    set name [get_full_name $cell]
    if {[regexp {^u_gate_(port|buffer|line)\d+\.u_icg$} $name]} {
        dict lappend gating regional $name
    } elseif {[regexp {^(u_port\d+/)?clockgate\$_\d+$} $name]} {
        dict lappend gating inferred $name
    } else {
        lappend failures "clock gate $name is neither a regional nor an inferred gate"
    }
}
if {![llength [dict get $gating regional]]} {
    lappend failures "no regional gate found"
}
set gating_rows {}
set gating_lists {}
dict for {kind names} $gating {
    set slacks {}
    set failing {}
    set untimed {}
    set astray {}
    set worst -
    set worst_gate -
    foreach name $names {
        set slack [get_property [get_pins $name/ENA] slack_$gating_delay]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            lappend untimed $name
        } else {
            if {$worst eq "-" || $slack < $worst} {
                set worst $slack
                set worst_gate $name
            }
            lappend slacks $slack
            if {$slack < 0} {
                lappend failing [list $name $slack]
            }
        }
        if {[sta::pin_sim_logic_value [get_pins $name/SE]] ne $scan_value} {
            lappend astray $name
        }
    }
    if {$worst ne "-"} {
        set worst [format %.1f $worst]
    }
    lappend gating_rows [format "%-9s %6d %6d %9s %8d %8d  %s" $kind [llength $names] [llength $slacks] $worst \
                             [llength $failing] [expr {[llength $names] - [llength $astray]}] $worst_gate]
    if {[llength $untimed]} {
        lappend failures "$kind gates $gating_check: [llength $untimed] enables not timed, such as [lindex $untimed 0]"
    }
    if {[llength $failing]} {
        lappend failures [format "%s gates %s: %d of %d enables, WNS %s ps" $kind $gating_check \
                              [llength $failing] [llength $names] $worst]
        foreach entry [lsort -real -index 1 $failing] {
            lappend gating_lists [format "  %-9s %-32s %9.1f" $kind {*}$entry]
        }
    }
    if {[llength $astray]} {
        lappend failures "$kind gates: test enable of [llength $astray] not at $scan_value in $mode mode, such as [lindex $astray 0]"
    }
}

# report
set report [open $::env(FLAT_REPORT) w]
puts $report "Mode $mode, corner $corner, core_clk at $::env(CORE_GRADE) MHz, constraints $::env(FLAT_SDC)"
puts $report "Partitions [join $partitions {, }] read with $::env(FLAT_PORT_SPEF)"
puts $report "Top read with $::env(FLAT_TOP_SPEF)"
puts $report "Port budgets count from the register nearest each clock's mean arrival:"
puts $report [join $references \n]
puts $report ""
puts $report "mode  cor group       check  WNS (ps)    TNS (ps)  failing  endpoints"
puts $report [join $rows \n]
puts $report ""
puts $report "Clock gate enables, worst $gating_check slack at each gate's clock pin"
if {$mode eq "shift"} {
    puts $report "In shift mode scan_en holds every gate's test enable (SE) at 1, so each gate is open"
    puts $report "whatever its enable does. The enable checks guard no shift path here; they are timed"
    puts $report "all the same and fail on a negative slack, as in the table above."
}
puts $report ""
puts $report "gates      count  timed  WNS (ps)  failing  SE at $scan_value  worst gate"
puts $report [join $gating_rows \n]
if {[llength $gating_lists]} {
    puts $report ""
    puts $report "  gates     failing gate                     slack (ps)"
    puts $report [join $gating_lists \n]
}
puts $report ""
foreach failure $failures {
    puts $report "FAIL $failure"
}
puts $report [format "%s %s at %s MHz: %s" $mode $corner $::env(CORE_GRADE) [expr {[llength $failures] ? "FAIL" : "PASS"}]]
close $report

if {[llength $failures]} {
    exit 1
}
