# functional mode without the driving cells, for the timing views
set sdc_mode func
set sdc_views 1
source constraints/athenry_odm.sdc
