# functional mode
set sdc_mode func
source constraints/athenry_odm.sdc
