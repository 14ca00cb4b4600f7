# The functional constraints with 500 ps of setup uncertainty, in place of the
# clock's own, from the inferred gates' clock pins on: a gating margin that
# many of their enables cannot meet. The registers behind the gates take it
# too. It is set on the pins because set_clock_gating_check covers only the
# gating checks inferred on plain logic, not the library checks of
# integrated gates.
source constraints/athenry_odm.func.sdc
set_clock_uncertainty -setup 500 [get_pins -hierarchical {clockgate$_*/CLK}]
