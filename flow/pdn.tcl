source flow/load.tcl

source $::env(PDN_TCL)
pdngen

write_checkpoint_files pdn
