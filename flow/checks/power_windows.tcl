set design $::env(DESIGN_NAME)
set step $::env(POWER_STEP)
set out $::env(POWER_OUT)
set windows_file $::env(POWER_WINDOWS)

proc give_up {text} {
    puts "FAIL power-windows $::design: $text"
    file mkdir [file dirname $::env(POWER_REPORT)]
    set report [open $::env(POWER_REPORT) a]
    puts $report "FAIL power-windows $::design: $text"
    close $report
    exit 1
}

proc must {what script} {
    if {[catch {uplevel 1 $script} message]} {
        give_up "cannot $what: $message"
    }
}

proc read_file {path} {
    if {![file exists $path]} {
        give_up "$path is missing"
    }
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

# windows, each a line: name, start and end in ns, activity file
set windows {}
foreach entry [split [read_file $windows_file] \n] {
    if {[llength $entry] == 0} {
        continue
    }
    lassign $entry name from to saif
    if {[llength $entry] != 4 || ![string is double -strict $from] || ![string is double -strict $to]} {
        give_up "cannot read the window '$entry' in $windows_file"
    }
    dict set windows $name [list $from $to $saif]
}
foreach name {full idle} {
    if {![dict exists $windows $name]} {
        give_up "no $name window in $windows_file"
    }
}
file mkdir $out

# verdict
# Each window is measured in a session of its own, since activity read for
# one window would stay on any pin that the next file does not name.
if {$step eq "verdict"} {
    set failures {}
    set results {}
    foreach name {full idle} {
        dict set results $name [string trim [read_file $out/$name.result]]
        dict set results $name.txt [read_file $out/$name.txt]
    }
    set report [open $::env(POWER_REPORT) w]
    set power {}
    foreach name {full idle} {
        set result [dict get $results $name]
        if {[llength $result] != 5 || [lrange $result 0 1] ne [lrange [dict get $windows $name] 0 1]} {
            close $report
            give_up "$out/$name.result is not of the $name window in $windows_file"
        }
        lassign $result from to cells_mw annotated pins
        dict set power $name $cells_mw
        puts $report [string trimright [dict get $results $name.txt]]
        puts $report ""
        set share [expr {100.0 * $annotated / $pins}]
        if {$share < $::env(POWER_MIN_ANNOTATED)} {
            lappend failures [format "%s window: %.2f%% of pins annotated, under %g%%" \
                                  $name $share $::env(POWER_MIN_ANNOTATED)]
        }
    }
    set full [dict get $power full]
    set idle [dict get $power idle]
    if {$full <= 0} {
        lappend failures "no power at full load"
        set ratio inf
    } else {
        set ratio [expr {100.0 * $idle / $full}]
    }
    set limit $::env(IDLE_LIMIT)
    puts $report [format "full load %.4f mW, idle %.4f mW, idle %.2f%% of full load, at most %g%%, core_clk at %s MHz" \
                      $full $idle $ratio $limit $::env(CORE_GRADE)]
    if {$ratio > $limit} {
        lappend failures [format "idle %.4f mW is %.2f%% of full load %.4f mW, over %g%%" $idle $ratio $full $limit]
    }
    foreach text $failures {
        puts $report "FAIL power-windows $design: $text"
        puts "FAIL power-windows $design: $text"
    }
    if {[llength $failures] == 0} {
        puts $report [format "PASS power-windows %s at %s MHz: idle %.2f%% of full load" $design $::env(CORE_GRADE) $ratio]
        puts [format "PASS power-windows %s at %s MHz: idle %.2f%% of full load" $design $::env(CORE_GRADE) $ratio]
    }
    close $report
    exit [expr {[llength $failures] ? 1 : 0}]
}

# one window
if {![dict exists $windows $step]} {
    give_up "no window named $step in $windows_file"
}
lassign [dict get $windows $step] from to saif
file delete $out/$step.result $out/$step.txt
set netlists $::env(POWER_NETLISTS)
set top_spef $::env(POWER_TOP_SPEF)
set partition_spef $::env(POWER_PARTITION_SPEF)
foreach path [concat $netlists $top_spef $partition_spef $saif $::env(POWER_SDC)] {
    if {![file exists $path]} {
        give_up "$path is missing"
    }
}

# design
# Both levels are linked as one netlist, with each partition an instance of
# its own final netlist.
foreach lib $::env(POWER_LIBS) {
    must "read the library $lib" { read_liberty $lib }
}
foreach netlist $netlists {
    must "read the netlist $netlist" { read_verilog $netlist }
}
must "link $design" { link_design -hier $design }
must "read the constraints $::env(POWER_SDC)" { read_sdc $::env(POWER_SDC) }
set_propagated_clock [all_clocks]

set partitions [get_cells -quiet * -filter "ref_name == $::env(PARTITION_MASTER)"]
if {[llength $partitions] == 0} {
    give_up "no instance of $::env(PARTITION_MASTER) in $design"
}
set macros {}
foreach kind {is_memory is_macro} {
    foreach lib_cell [get_lib_cells -quiet */* -filter "$kind == 1"] {
        foreach cell [get_cells -quiet -hierarchical * -filter "ref_name == [get_name $lib_cell]"] {
            lappend macros $cell
        }
    }
}

# wires
must "read the parasitics $top_spef" { read_spef $top_spef }
foreach partition $partitions {
    set path [get_full_name $partition]
    must "read the parasitics $partition_spef in $path" { read_spef -path $path $partition_spef }
}
with_output_to_variable parasitics { report_parasitic_annotation }
set drivers [expr {[llength [get_pins -hierarchical * -filter "direction == output && is_hierarchical == 0"]]
                   + [llength [all_inputs]]}]
set unextracted 0
foreach text [split $parasitics \n] {
    if {[regexp {Found (\d+) (partially )?unannotated drivers} $text -> count]} {
        incr unextracted $count
    }
}
set extracted [expr {100.0 * ($drivers - $unextracted) / max($drivers, 1)}]
if {$extracted < $::env(POWER_MIN_EXTRACTED)} {
    give_up [format "%s window: parasitics on %.2f%% of driven nets, under %g%%" \
                 $step $extracted $::env(POWER_MIN_EXTRACTED)]
}

# activity
must "read the activity $saif" { read_saif -scope $::env(POWER_SCOPE) $saif }
with_output_to_variable annotation { report_activity_annotation }
set annotated 0
set pins 0
foreach text [split $annotation \n] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $text -> source count]} {
        incr pins $count
        if {$source eq "saif"} {
            set annotated $count
        }
    }
}
if {$pins == 0} {
    give_up "no pin count in the activity annotation of $saif"
}

# power
# Standard-cell power is the total less the macros' own, which must be the
# whole of the macro group.
with_output_to_variable power { report_power -digits 6 }
set groups {}
foreach text [split $power \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
             $text -> group internal switching leakage total]} {
        dict set groups $group [list [expr {1e3 * $internal}] [expr {1e3 * $switching}] \
                                    [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
    }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
        give_up "no $group line in the power report of the $step window"
    }
}
set macro_mw [lindex [dict get $groups Macro] 3]
set listed_mw 0.0
if {[llength $macros]} {
    with_output_to_variable listed { report_power -instances $macros -digits 6 }
    foreach text [split $listed \n] {
        if {[regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+\S+\s*$} $text -> total] && [string is double -strict $total]} {
            set listed_mw [expr {$listed_mw + 1e3 * $total}]
        }
    }
}
if {abs($listed_mw - $macro_mw) > 0.01 * max($macro_mw, 1e-6)} {
    give_up [format "the macro group holds %.4f mW, the macros themselves %.4f mW" $macro_mw $listed_mw]
}
set cells_mw [expr {[lindex [dict get $groups Total] 3] - $macro_mw - [lindex [dict get $groups Pad] 3]}]
set leakage_mw [expr {[lindex [dict get $groups Total] 2] - [lindex [dict get $groups Macro] 2]}]

# section of the report
set section [open $out/$step.txt w]
puts $section [format "%s window: %.2f to %.2f ns (%.2f ns), %s" $step $from $to [expr {$to - $from}] $saif]
puts $section "  $design with [llength $partitions] partitions, [llength $macros] macros left out"
puts $section "  parasitics: $top_spef, and $partition_spef in each partition"
puts $section [format "  driven nets with parasitics %d of %d (%.2f%%)" \
                   [expr {$drivers - $unextracted}] $drivers $extracted]
puts $section [format "  pins annotated %d of %d (%.2f%%)" $annotated $pins [expr {100.0 * $annotated / $pins}]]
foreach group {Sequential Combinational Clock} {
    puts $section [format "  %-15s %10.4f mW" [string tolower $group] [lindex [dict get $groups $group] 3]]
}
puts $section [format "  %-15s %10.4f mW, leakage %.4f mW of it" "standard cells" $cells_mw $leakage_mw]
puts $section [format "  %-15s %10.4f mW, left out" macros $macro_mw]
if {$step eq "idle"} {
    set macro_names [lmap cell $macros { get_full_name $cell }]
    with_output_to_variable highest {
        report_power -highest_power_instances [expr {10 + [llength $macros]}] -digits 4
    }
    puts $section "  standard cells of highest power:"
    foreach text [split [string trimright $highest] \n] {
        if {[lindex $text end] ni $macro_names} {
            puts $section "  $text"
        }
    }
}
close $section

set result [open $out/$step.result w]
puts $result [list $from $to $cells_mw $annotated $pins]
close $result
puts [format "%s window: %.4f mW of standard cells, %d of %d pins annotated" $step $cells_mw $annotated $pins]
