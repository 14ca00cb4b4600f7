# failing paths of one level, or of the flat design, sorted by class
# PATH_SCOPE is odm_port, athenry_odm or flat; one corner and mode a session.
set scope $::env(PATH_SCOPE)
set corner $::env(FLAT_CORNER)
set ::clock_tree_built 1

# design
if {$scope eq "flat"} {
    source flow/checks/flat_load.tcl
} else {
    foreach name [list PATH_LIB_FILES PATH_NETLIST PATH_SPEF FLAT_SDC] {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
        foreach file $::env($name) {
            if {![file readable $file]} {
                error "$name: cannot read $file"
            }
        }
    }
    foreach lib $::env(PATH_LIB_FILES) {
        read_liberty $lib
    }
    set_thread_count $::env(FLAT_THREADS)
    read_verilog $::env(PATH_NETLIST)
    if {![link_design -no_black_boxes $scope]} {
        error "$scope does not link"
    }
    read_spef $::env(PATH_SPEF)
    read_sdc $::env(FLAT_SDC)
    set_propagated_clock [all_clocks]
}

# class of a path by its ends
proc path_class {from to} {
    set names [list [get_full_name $from] [get_full_name $to]]
    set from_name [lindex $names 0]
    set to_name [lindex $names 1]
    set to_cell ""
    if {[get_ports -quiet $to_name] eq ""} {
        set to_cell [get_property [get_property $to instance] ref_name]
    }
    set macros {}
    foreach pin [list $from $to] {
        if {[get_ports -quiet [get_full_name $pin]] eq ""} {
            lappend macros [get_property [get_property $pin instance] ref_name]
        } else {
            lappend macros port
        }
    }
    if {[string match cli_ready* $from_name]} {
        return cli_ready
    }
    if {[string match cli_* $to_name]} {
        return client_output
    }
    if {[string match scan_* $from_name] || [string match scan_* $to_name]} {
        return scan_port
    }
    if {[string match *u_gate_* $to_name]} {
        return regional_gate_enable
    }
    if {[string match ICG* $to_cell]} {
        return inferred_gate_enable
    }
    if {"fakeregfile_128x64" in $macros} {
        return sram
    }
    set conf [expr {[regexp {(^|/)(conf_|core_reset)} $from_name] || [regexp {(^|/)(conf_|core_reset)} $to_name]}]
    if {$::scope eq "odm_port"} {
        if {[regexp {^(conf_|core_reset|rx_reset)} $from_name] || [regexp {^(word_|stat_)} $to_name]} {
            return [expr {$conf ? "boundary_conf" : "partition_boundary"}]
        }
    } elseif {$::scope eq "athenry_odm"} {
        if {"odm_port" in $macros} {
            return [expr {$conf ? "boundary_conf" : "partition_boundary"}]
        }
    } else {
        set levels [lmap name $names { regexp {^u_port\d/} $name }]
        if {[lindex $levels 0] != [lindex $levels 1]} {
            return [expr {$conf ? "boundary_conf" : "partition_boundary"}]
        }
    }
    if {[string match *u_registers.* $to_name]} {
        return register_map
    }
    if {[string match *u_block_sync* $to_name]} {
        return block_sync
    }
    if {[string match *u_sigma_delta* $to_name]} {
        return accumulator
    }
    if {[string match *u_compactor* $to_name]} {
        return compaction_network
    }
    return other
}

# every endpoint within the bound, its worst path
# Classes whose worst slack is above the bound are left out.
set bound 150
set out [open $::env(FLAT_REPORT) w]
puts $out "$scope $::env(FLAT_MODE) $corner, core_clk grade $::env(CORE_GRADE), endpoints within $bound ps"
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max $bound]
    set counts {}
    set failing {}
    set worst {}
    set example {}
    foreach path $paths {
        set slack [get_property $path slack]
        set from [get_property $path startpoint]
        set to [get_property $path endpoint]
        if {[$path is_path_delay]} {
            set class crossing
        } else {
            set class [path_class $from $to]
        }
        dict incr counts $class
        if {$slack < 0} {
            dict incr failing $class
        } elseif {![dict exists $failing $class]} {
            dict set failing $class 0
        }
        if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
            dict set worst $class $slack
            dict set example $class "[get_full_name $from] -> [get_full_name $to]"
        }
    }
    puts $out "  $check: [tcl::mathop::+ 0 {*}[dict values $failing]] failing endpoints, [llength $paths] within the bound"
    puts $out "    class                  failing  within  worst (ps)  worst path"
    foreach class [lsort [dict keys $counts]] {
        puts $out [format "    %-22s %7d %7d %11.1f  %s" $class [dict get $failing $class] [dict get $counts $class] \
                       [dict get $worst $class] [dict get $example $class]]
    }
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    if {$path ne ""} {
        puts $out [format "    worst %s %.1f ps" $check [get_property $path slack]]
    }
}
close $out
