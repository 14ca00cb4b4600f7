# The functional constraints with a slew limit on every clock path, which the
# clock report does not measure.
source constraints/athenry_odm.func.sdc
set_max_transition -clock_path 60 [all_clocks]
