# scan shift mode
set sdc_mode shift
source constraints/odm_port.sdc
