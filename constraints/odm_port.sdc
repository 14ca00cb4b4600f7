# The mode files set sdc_mode (func or shift) and, for the timing views of the
# partition, sdc_views, which leaves out the driving cells.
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

# clocks
if {$sdc_mode eq "shift"} {
    set core_period 10000
    set rx_period 10000
} else {
    set core_period [dict get $core_grade_periods $core_grade]
    set rx_period 1144.7
}
set core_setup_uncertainty 30
set rx_setup_uncertainty 35
set hold_uncertainty 8

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]

create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
set_clock_uncertainty -setup $rx_setup_uncertainty [get_clocks rx_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks rx_clk]

# test mode
if {$sdc_mode eq "shift"} {
    # shift mode: every scan flop takes its scan input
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

# drivers and loads
# Inputs are driven by the repeaters of the top and the clocks by its trunk
# buffers, both of drive 8 at most. Each output drives one flop of the top
# across a channel of at most 12 um (0.52 fF of pin and 2.1 fF of wire).
if {!$sdc_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk rx_clk}]
}
set_load 3 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set rx_arrival [at_mean_arrival rx_clk]

# Every signal between the partition and the top logic runs from flop to flop,
# each within 150 ps of the pin. The partition's share of each path after
# uncertainty is fixed in ps and the top gets the rest, so a faster grade
# shortens only the top's side, a flop and a channel. The provisioning and
# core reset inputs get 300 ps, since their flops sit on early leaves and
# the hold buffers for the 0 ps minimum cost about twice their FF delay at SS.
set output_share 150
set input_share 300
set rx_share 150
set core_input_boundary [expr {$core_period - $core_setup_uncertainty - $input_share}]
set core_output_boundary [expr {$core_period - $core_setup_uncertainty - $output_share}]
set rx_boundary [expr {$rx_period - $rx_setup_uncertainty - $rx_share}]

# line interface
# The line inputs pass the top through an input buffer and the south strip
# only, which adds 35 ps to the 515 ps budget at the die's pins.
set line_ports [get_ports {line_data[*] line_frame line_valid}]
set_input_delay {*}$rx_arrival -max [expr {515 + 35}] $line_ports
set_input_delay {*}$rx_arrival -min 0 $line_ports

# line side reset
set_input_delay {*}$rx_arrival -max $rx_boundary [get_ports rx_reset]
set_input_delay {*}$rx_arrival -min 0 [get_ports rx_reset]

# core side reset and provisioning
# The spare inputs take the provisioning budget, since a metal-only fix
# brings a new setting in on them.
set core_inputs [get_ports {core_reset conf_* spare_in[*]}]
set_input_delay {*}$core_arrival -max $core_input_boundary $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs

# words and status
# The spare outputs are tied low, and take the status budget once a fix
# drives one from its spare flop.
set core_outputs [get_ports {word_* stat_* spare_out[*]}]
set_output_delay {*}$core_arrival -max $core_output_boundary $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# scan
# Chains 0 to 11 hold core_clk flops and 12 to 15 rx_clk flops. Shift runs at
# 100 MHz from the pins of the die through buffers only, so the outside gets
# 4 ns each way, as on the register port. In the functional mode the scan
# ports carry nothing and get half a period each way, which keeps them timed.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set rx_scan_in [get_ports {scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set rx_scan_out [get_ports {scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
if {$sdc_mode eq "shift"} {
    set core_scan_budget 4000
    set rx_scan_budget 4000
} else {
    set core_scan_budget [expr {$core_period / 2}]
    set rx_scan_budget [expr {$rx_period / 2}]
}
set_input_delay {*}$core_arrival -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_input_delay {*}$rx_arrival -max $rx_scan_budget $rx_scan_in
set_input_delay {*}$rx_arrival -min 0 $rx_scan_in
set_output_delay {*}$core_arrival -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_output_delay {*}$rx_arrival -max $rx_scan_budget $rx_scan_out
set_output_delay {*}$rx_arrival -min 0 $rx_scan_out

# crossings
# Gray pointers, synchronized lock and reset levels, and FIFO entries read only
# after their pointer has passed two synchronizer stages. The bound keeps the
# bits of one pointer within one core_clk period less skew and setup margin.
set crossing_bound [expr {[dict get $core_grade_periods $core_grade] - 200}]
# rx_clk to core_clk: bounded data path, no hold between unrelated clocks
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# core_clk to rx_clk: bounded data path, no hold between unrelated clocks
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# the two clocks are unrelated, so hold across them is not checked
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# the two clocks are unrelated, so hold across them is not checked
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
