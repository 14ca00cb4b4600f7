# the top and every partition copy as one flat design, at one corner
# Only one corner is loaded, since with several in one session a clock's
# latency can mix them.
set corner $::env(FLAT_CORNER)
set corner_libs FLAT_[string toupper $corner]_LIB_FILES
foreach name [list $corner_libs FLAT_TOP_NETLIST FLAT_PORT_NETLIST FLAT_TOP_SPEF FLAT_PORT_SPEF FLAT_SDC] {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    foreach file $::env($name) {
        if {![file readable $file]} {
            error "$name: cannot read $file"
        }
    }
}

# libraries and netlists
# No LEF is read. The design is then linked from Liberty with its hierarchy,
# which read_spef -path needs to join each partition's port nets to the top's.
foreach lib $::env($corner_libs) {
    read_liberty $lib
}
set_thread_count $::env(FLAT_THREADS)
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes $::env(FLAT_TOP_DESIGN)]} {
    error "$::env(FLAT_TOP_DESIGN) does not link: a cell is in no library or netlist"
}

set partitions [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == $::env(FLAT_PORT_DESIGN)" *] {
    get_full_name $cell
}]]
if {![llength $partitions]} {
    error "$::env(FLAT_TOP_NETLIST) holds no instance of $::env(FLAT_PORT_DESIGN)"
}

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_PORT_SPEF)
}

# Every driver with loads must have its wires, except constants and tie
# cells, whose nets the extraction may leave out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "unread parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
        if {$pin eq ""} {
            error "unread parasitic annotation line: $line"
        }
        set net [get_nets -of_objects $pin]
    } else {
        if {[string match TIE* [get_property [get_property $pin instance] ref_name]]
            || [sta::pin_sim_logic_value $pin] in {0 1}} {
            continue
        }
        set net [get_nets -of_objects $pin]
    }
    if {$net ne "NULL" && $net ne "" && [get_property $net pin_capacitance] > 0} {
        lappend unannotated $name
    }
}
if {$partial > 0 || [llength $unannotated]} {
    error "drivers without parasitics: $partial in part, [llength $unannotated] wholly, such as [join [lrange $unannotated 0 4] {, }]"
}

# constraints
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
