# The project's constraints take their port budgets from the mean clock
# arrival at the port registers, through a procedure of the sign-off tool.
# For the hand-off that arrival is resolved on the final layout and written
# in as one reference pin a clock, so that the file stands alone. A second
# session reads the written file and must time every port path exactly as
# the project's constraints do.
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
read_db $::env(STAGE_INPUT)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set design [[ord::get_db_block] getName]
set mode $::env(HANDOFF_MODE)
set output $::env(HANDOFF_SDC)
set ::clock_tree_built 1

if {$::env(HANDOFF_ROLE) eq "write"} {
    read_sdc constraints/$design.$mode.sdc

    # reference pin and mean arrival of each clock
    set pins {}
    set notes {}
    foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
        set arrival [at_mean_arrival $clock]
        if {![dict exists $arrival -reference_pin]} {
            error "handoff_sdc: $clock has no registers on its tree"
        }
        set pin [get_full_name [dict get $arrival -reference_pin]]
        lappend pins $clock $pin
        lappend notes [format "#   %-9s %8.1f %8.1f  %s" $clock \
                           [mean_clock_arrival $clock ss] [mean_clock_arrival $clock ff] $pin]
    }

    # each port's client reference pin, where the constraints choose one
    set client_pins {}
    if {[llength [info procs client_arrival]]} {
        set core_words [at_mean_arrival core_clk]
        foreach line $::lines {
            set words [client_arrival $core_words $line]
            lappend client_pins $line [get_full_name [dict get $words -reference_pin]]
        }
    }

    # the base constraints without the sign-off tool's procedures
    set stream [open constraints/$design.sdc]
    set base [read $stream]
    close $stream
    set kept {}
    set dropped 0
    foreach line [split $base \n] {
        if {[regexp {^\s*source\s} $line]} {
            if {![regexp {^\s*source\s+\S+/sdc\.tcl\s*$} $line]} {
                error "handoff_sdc: the base constraints source another file: $line"
            }
            incr dropped
            continue
        }
        lappend kept $line
    }
    if {$dropped != 1} {
        error "handoff_sdc: expected one source line in constraints/$design.sdc, found $dropped"
    }

    set stream [open $output w]
    puts $stream "# $design, $mode mode, core_clk at $::env(CORE_GRADE) MHz, written by flow/handoff_sdc.tcl from $::env(STAGE_INPUT)"
    puts $stream "set sdc_mode $mode"
    puts $stream "set sdc_views 0"
    puts $stream "set CORE_GRADE $::env(CORE_GRADE)"
    puts $stream ""
    puts $stream "# Port budgets count from the mean clock arrival at the port registers of"
    puts $stream "# this layout. Each clock's reference pin is the register clock pin nearest"
    puts $stream "# that mean. Mean arrival after the clock port, in ps, at SS and FF:"
    puts $stream [join $notes \n]
    puts $stream "set mean_arrival_pins {"
    foreach {clock pin} $pins {
        puts $stream "    $clock {$pin}"
    }
    puts $stream "}"
    # The client budgets read clock arrivals as the constraints are read, so
    # the clocks are propagated once the first reference is taken, as the
    # sign-off procedure does.
    puts $stream "proc at_mean_arrival {clock} {"
    puts $stream "    set_propagated_clock \[all_clocks\]"
    puts $stream "    list -clock \$clock -reference_pin \[get_pins \[dict get \$::mean_arrival_pins \$clock\]\]"
    puts $stream "}"
    if {[llength $client_pins]} {
        puts $stream ""
        puts $stream "# Each port's client budgets count from its own client output register:"
        puts $stream "set client_arrival_pins {"
        foreach {line pin} $client_pins {
            puts $stream "    $line {$pin}"
        }
        puts $stream "}"
    }
    puts $stream ""
    puts $stream [string trimright [join $kept \n]]
    puts $stream ""
    puts $stream "# the clock tree is built"
    puts $stream "set_propagated_clock \[all_clocks\]"
    close $stream
    set report $::env(HANDOFF_SLACKS).project.txt
} else {
    if {[llength [info procs at_mean_arrival]] > 0} {
        error "handoff_sdc: the sign-off procedures are loaded in the check session"
    }
    read_sdc $output
    set report $::env(HANDOFF_SLACKS).handoff.txt
}

# slack at every port path, at both corners
set stream [open $report w]
foreach corner {ss ff} {
    foreach {check delay} {setup max hold min} {
        foreach {direction option} [list in -from out -to] {
            set ports [expr {$direction eq "in" ? [all_inputs -no_clocks] : [all_outputs]}]
            with_output_to_variable text {
                report_checks -scenes $corner $option $ports -path_delay $delay -format end \
                    -group_path_count 100000 -endpoint_path_count 1 -digits 2
            }
            puts $stream "$corner $check $direction"
            foreach line [split $text \n] {
                if {![string match {\[*} $line]} {
                    puts $stream $line
                }
            }
        }
    }
}
close $stream
