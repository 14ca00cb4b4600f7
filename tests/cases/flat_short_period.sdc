# The functional constraints with 530 ps more setup uncertainty on core_clk,
# which asks the core paths for 530 ps less than a period.
source constraints/athenry_odm.func.sdc
set_clock_uncertainty -setup [expr {$core_setup_uncertainty + 530}] [get_clocks core_clk]
