# The mode files set sdc_mode (func or shift) and, for the timing views of the
# top, sdc_views, which leaves out the driving cells.
if {![info exists sdc_mode]} {
    set sdc_mode func
}
if {![info exists sdc_views]} {
    set sdc_views 0
}

# speed grade
# The core clock's grade in MHz comes from the sign-off configuration or the
# flow (CORE_GRADE), and the layout is built for the faster one.
if {[info exists CORE_GRADE]} {
    set core_grade $CORE_GRADE
} elseif {[info exists ::env(CORE_GRADE)]} {
    set core_grade $::env(CORE_GRADE)
} else {
    set core_grade 1100
}
set core_grade_periods {1000 1000 1100 909}
if {![dict exists $core_grade_periods $core_grade]} {
    error "core_clk has no grade $core_grade (grades: [dict keys $core_grade_periods])"
}
set lines {0 1 2 3}

# clocks
if {$sdc_mode eq "shift"} {
    set core_period 10000
    set rx_period 10000
} else {
    set core_period [dict get $core_grade_periods $core_grade]
    set rx_period 1144.7
}
set reg_period 10000
set core_setup_uncertainty 30
set rx_setup_uncertainty 35
set reg_setup_uncertainty 30
set hold_uncertainty 8

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]

foreach line $lines {
    create_clock -name rx_clk$line -period $rx_period [get_ports rx_clk$line]
    set_clock_uncertainty -setup $rx_setup_uncertainty [get_clocks rx_clk$line]
    set_clock_uncertainty -hold $hold_uncertainty [get_clocks rx_clk$line]
}

create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup $reg_setup_uncertainty [get_clocks reg_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks reg_clk]

# test mode
if {$sdc_mode eq "shift"} {
    # shift mode: every scan flop takes its scan input and every gate is open
    set_case_analysis 1 [get_ports scan_en]
} else {
    # functional mode: the scan multiplexers pass functional data
    set_case_analysis 0 [get_ports scan_en]
}

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM macro has only a typical view, so its delays get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
# Inputs come from the neighbouring blocks' repeaters and the clocks from
# their sources' buffers, both of drive 8 at most. Each output drives an input
# buffer of the neighbouring block over up to 30 um (0.51 fF of pin and
# 5.2 fF of wire).
set clock_ports [get_ports [list core_clk reg_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3]]
if {!$sdc_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports
}
set_load 6 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set reg_arrival [at_mean_arrival reg_clk]

# line interfaces
foreach line $lines {
    set rx_arrival [at_mean_arrival rx_clk$line]
    set line_ports [get_ports [list line_data$line\[*\] line_frame$line line_valid$line]]
    set_input_delay {*}$rx_arrival -max 515 $line_ports
    set_input_delay {*}$rx_arrival -min 0 $line_ports
}

# client interfaces
# Each port's budgets count from one of its own client output registers, the
# one whose clock arrives nearest the register that is nearest the mean of
# core_clk. It sits on the port's buffer branch with the registers that the
# ready input reaches, so that launch and capture share most of their clock
# path. The ready input gets the budget of the outputs, so that the MAC keeps
# the same share of the period in both directions.
proc clock_middle {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}
proc client_arrival {words line} {
    # a hand-off file names the pins that the layout gave
    if {[info exists ::client_arrival_pins]} {
        return [list -clock [dict get $words -clock] -reference_pin [get_pins [dict get $::client_arrival_pins $line]]]
    }
    if {![dict exists $words -reference_pin]} {
        return $words
    }
    set target [clock_middle [dict get $words -reference_pin]]
    set best ""
    foreach pin [get_pins -quiet "u_path$line.u_client_out.*/CLK"] {
        set gap [expr {abs([clock_middle $pin] - $target)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $pin
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "port $line has no client output register"
    }
    list -clock [dict get $words -clock] -reference_pin $best
}
# Where that register's clock comes later or earlier than the register
# nearest the mean, each budget is widened by the difference on the side
# that would fall short, so that it is also at least the specification's
# counted from the mean arrival.
proc client_offset {client_words mean_words} {
    if {![dict exists $client_words -reference_pin] || ![dict exists $mean_words -reference_pin]} {
        return 0.0
    }
    expr {[get_property [dict get $client_words -reference_pin] arrival_max_rise]
          - [get_property [dict get $mean_words -reference_pin] arrival_max_rise]}
}
foreach line $lines {
    set client_reference [client_arrival $core_arrival $line]
    set offset [client_offset $client_reference $core_arrival]
    set later [expr {max(0.0, $offset)}]
    set earlier [expr {max(0.0, -$offset)}]
    set client_outputs [get_ports [list cli_valid$line cli_data$line\[*\] cli_tag$line\[*\] cli_empty$line]]
    set_output_delay {*}$client_reference -max [expr {400 + $later}] $client_outputs
    set_output_delay {*}$client_reference -min [expr {-$earlier}] $client_outputs
    set_input_delay {*}$client_reference -max [expr {400 + $earlier}] [get_ports cli_ready$line]
    set_input_delay {*}$client_reference -min [expr {-$later}] [get_ports cli_ready$line]
}

# register port
set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$reg_arrival -max 4000 $register_inputs
set_input_delay {*}$reg_arrival -min 0 $register_inputs
set_output_delay {*}$reg_arrival -max 4000 $register_outputs
set_output_delay {*}$reg_arrival -min 0 $register_outputs

# scan
# Chains 0 to 34 hold the top's core_clk flops, 35 its reg_clk flops and 36
# to 39 its rx_clk0 to rx_clk3 flops. Partition N has chains 40 + 16N to
# 55 + 16N, the first 12 on core_clk and the last 4 on rx_clkN. Shift runs at
# 100 MHz through buffers only, so the outside gets 4 ns each way, as on the
# register port. In the functional mode the scan ports carry nothing and are
# timed only to stay constrained: each partition keeps half a period for its
# own scan ports and the route across the top takes up to 200 ps, so the
# outside gets a fifth of the period.
set scan_clocks {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend scan_clocks $chain core_clk
}
lappend scan_clocks 35 reg_clk
foreach line $lines {
    lappend scan_clocks [expr {36 + $line}] rx_clk$line
    for {set chain 0} {$chain < 16} {incr chain} {
        lappend scan_clocks [expr {40 + 16 * $line + $chain}] [expr {$chain < 12 ? "core_clk" : "rx_clk$line"}]
    }
}
foreach {chain clock} $scan_clocks {
    if {$sdc_mode eq "shift"} {
        set budget 4000
    } else {
        set budget [expr {[get_property [get_clocks $clock] period] / 5}]
    }
    set arrival [at_mean_arrival $clock]
    set_input_delay {*}$arrival -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$arrival -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$arrival -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$arrival -min 0 [get_ports "scan_out\[$chain\]"]
}

# resets
# The reset pins are asynchronous and each reaches only the first stage of
# its synchronizer. The bound keeps the pin's arrival within one core_clk
# period less skew and setup margin, as on the crossings.
set reset_ports [get_ports {core_rst_n reg_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]
set crossing_bound [expr {[dict get $core_grade_periods $core_grade] - 200}]
# asynchronous reset pins: bounded delay to their synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
# asynchronous reset pins: no hold against any clock
set_false_path -hold -from $reset_ports

# crossings
# Synchronized enables, line states and resets between core_clk and each
# rx_clk, and the register bridge between reg_clk and core_clk, whose data
# stays still for the whole handshake.
foreach line $lines {
    # rx_clk to core_clk: bounded data path, no hold between unrelated clocks
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rx_clk$line] -to [get_clocks core_clk]
    # core_clk to rx_clk: bounded data path, no hold between unrelated clocks
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$line]
    # the two clocks are unrelated, so hold across them is not checked
    set_false_path -hold -from [get_clocks rx_clk$line] -to [get_clocks core_clk]
    # the two clocks are unrelated, so hold across them is not checked
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$line]
}
# reg_clk to core_clk: bounded data path, no hold between unrelated clocks
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# core_clk to reg_clk: bounded data path, no hold between unrelated clocks
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# the two clocks are unrelated, so hold across them is not checked
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# the two clocks are unrelated, so hold across them is not checked
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
