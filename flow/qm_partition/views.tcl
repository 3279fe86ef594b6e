# Abstract views of the routed partition: LEF, and a timing model of one corner per session
source flow/common/checks.tcl
source flow/common/libraries.tcl

read_db $::env(INPUT)

# The views' constraints hold the clock alone: a driving cell on clk would go into every arc,
# and derates would be counted again at the top.
tee -quiet -variable sdc_log [list read_sdc $::env(SDC)]
check_sdc_log $sdc_log
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
