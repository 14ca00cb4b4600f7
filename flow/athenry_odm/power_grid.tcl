foreach lib [concat $::env(TYPICAL_LIB_FILES) $::env(MACRO_SLOW_LIB_FILES)] {
    read_liberty $lib
}
set_thread_count 4
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT_DIR)/power_grid.txt w]

# assumed powers
# The partitions draw what their own placement estimated and each SRAM the
# 2.5 mW of the specification; the top's cells take the default activity.
foreach inst [$block getInsts] {
    if {[regexp {^u_port\d+$} [$inst getName]]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(PORT_POWER_ESTIMATE) / 1000.0}]
    } elseif {[regexp {u_macro_(high|low)$} [$inst getName]]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(SRAM_POWER) / 1000.0}]
    }
}

# feed points
# The chip feeds every M7 strap of the level where its own M8 straps cross
# it, every FEED_PITCH along the strap from half a pitch in from its ends.
set pitch [expr {round($::env(FEED_PITCH) * $dbu)}]
set volts [dict create VDD $::env(SUPPLY_VOLTAGE) VSS 0.0]
set toml [open $::env(REPORT_DIR)/feed_points.toml w]
puts $toml "# written by flow/athenry_odm/power_grid.tcl from the M7 straps of the placed top"
foreach net {VDD VSS} {
    set sources [open $::env(REPORT_DIR)/feed_points_$net.csv w]
    set points {}
    set straps 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
                continue
            }
            incr straps
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            for {set y [expr {[$box yMin] + $pitch / 2}]} {$y < [$box yMax]} {incr y $pitch} {
                set point [format "%.3f, %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
                puts $sources "$point, 0.5, [dict get $volts $net]"
                lappend points "\[\"M7\", $point\]"
            }
        }
    }
    close $sources
    puts $toml "sources.$net = \[\n  [join $points ",\n  "],\n\]"
    puts $report "$net: [llength $points] feed points on $straps M7 straps"
}
close $toml

set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY_VOLTAGE)
foreach net {VDD VSS} {
    with_output_to_variable text {
        analyze_power_grid -net $net -vsrc $::env(REPORT_DIR)/feed_points_$net.csv \
            -voltage_file $::env(REPORT_DIR)/power_grid_$net.csv
    }
    puts $report [string trim $text]
}
close $report
