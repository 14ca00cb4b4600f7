# functional mode
set sdc_mode func
source constraints/odm_port.sdc
