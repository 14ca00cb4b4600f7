# scan shift mode
set sdc_mode shift
source constraints/athenry_odm.sdc
