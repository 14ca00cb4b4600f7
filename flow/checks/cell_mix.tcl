set input $::env(CELL_MIX_INPUT)
set report_path $::env(CELL_MIX_REPORT)
set limit $::env(SLVT_LIMIT)
set level $::env(DESIGN_NAME)

proc finish {verdict text} {
    set report [open $::report_path a]
    puts $report "$verdict cell-mix $::level: $text"
    close $report
    puts "$verdict cell-mix $::level: $text"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

file mkdir [file dirname $report_path]
close [open $report_path w]
if {![file exists $input]} {
    finish FAIL "$input is missing"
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
    finish FAIL "$input holds no design"
}

# cells by threshold, fill, taps and blocks aside
set flavours {L LVT R RVT SL SLVT}
set counts [dict create LVT 0 RVT 0 SLVT 0]
set fill 0
set taps 0
set blocks 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr blocks
    } elseif {[$master isFiller]} {
        incr fill
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> suffix]} {
        dict incr counts [dict get $flavours $suffix]
    } else {
        lappend unknown [$master getName]
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]

set report [open $report_path a]
puts $report "$level, $input"
puts $report "$cells cells, leaving out $fill fill cells, $taps taps and $blocks blocks"
foreach flavour {LVT RVT SLVT} {
    set count [dict get $counts $flavour]
    set share [expr {$cells ? 100.0 * $count / $cells : 0.0}]
    puts $report [format "%-5s %7d %6.1f%%" $flavour $count $share]
}
close $report

if {[llength $unknown]} {
    finish FAIL "no threshold for [llength $unknown] cells, such as [lindex $unknown 0]"
}
if {$cells == 0} {
    finish FAIL "no standard cells in $input"
}
set slvt [dict get $counts SLVT]
set share [expr {100.0 * $slvt / $cells}]
set text [format "SLVT %.1f%% of cells (%d of %d)" $share $slvt $cells]
if {$share > $limit} {
    finish FAIL "$text, over $limit%"
}
finish PASS "$text, at most $limit%"
