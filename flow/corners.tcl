# libraries and technology
# From the clock tree on, setup is repaired at SS and hold at FF in one
# session, so both corners are loaded before any library is read.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
define_corners ss ff
foreach lib $::env(LIB_FILES) {
    read_liberty -corner ss $lib
}
set fast_libs $::env(FAST_LIB_FILES)
if {[info exists ::env(MACRO_FAST_LIB_FILES)]} {
    lappend fast_libs {*}$::env(MACRO_FAST_LIB_FILES)
}
foreach lib $fast_libs {
    read_liberty -corner ff $lib
}
set_thread_count $::env(NUM_CORES)
source $::env(LAYOUT_HOOKS)
read_db $::env(STAGE_INPUT)

# constraints
# The functional mode holds scan_en at 0. Here it is left free, so that the
# shift paths from QN to SI get hold repair as well.
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
    # scan_en settles within a shift cycle of 10 ns and is not timed at core_clk
    set_false_path -setup -from [get_ports $::env(SCAN_ENABLE)]
}
read_constraints

# wires
# The platform's clock wire is M2-like at 51 ohm/um. The tree runs on M5 and
# above, at 19 ohm/um, so its estimates take that layer.
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc write_checkpoint_files {name} {
    write_db $::env(BUILD_DIR)/$name.odb
    write_def $::env(BUILD_DIR)/$name.def
}

# setup and hold by clock and corner, the tree's skew and insertion, cells
# and utilization, into REPORT_DIR/STAGE_corners.txt
proc report_corners {stage} {
    set summary [open $::env(REPORT_DIR)/${stage}_corners.txt w]
    foreach corner {ss ff} {
        foreach clock $::env(CLOCK_PORTS) {
            foreach {check delay} {setup max hold min} {
                with_output_to_variable text {
                    report_checks -scenes $corner -path_group $clock -path_delay $delay \
                        -format end -group_path_count 1000000 -endpoint_path_count 1
                }
                set worst ""
                set total 0.0
                set failing 0
                foreach line [split $text \n] {
                    if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
                        continue
                    }
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                    if {$slack < 0} {
                        set total [expr {$total + $slack}]
                        incr failing
                    }
                }
                if {$worst eq ""} {
                    set worst nan
                }
                puts $summary [format "%-3s %-9s %-5s WNS %8.1f ps  TNS %9.1f ps  %5d failing" \
                                   $corner $clock $check $worst $total $failing]
            }
        }
    }

    foreach clock $::env(CLOCK_PORTS) {
        with_output_to_variable latency { report_clock_latency -clocks $clock -scenes ss -digits 1 }
        with_output_to_variable skew { report_clock_skew -clocks $clock -scenes ss -digits 1 }
        puts $summary "ss $clock clock tree\n$latency$skew"
    }

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr cells
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    puts $summary [format "cells %d, area %.1f um2, utilization %.1f%%" \
                       $cells $area [expr {100 * $area / $core_area}]]
    close $summary
}
