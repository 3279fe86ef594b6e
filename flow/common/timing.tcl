# Constraints, wire estimate and margins shared by the layout stages
tee -quiet -variable sdc_log [list read_sdc $::env(SDC)]
check_sdc_log $sdc_log
source $::env(TECH_DIR)/rc.tcl
set_dont_use $dont_use
