# Abstract views of the routed top: LEF, and a timing model of one corner per session
source flow/common/checks.tcl
source flow/beid_qm/libraries.tcl

read_db $::env(INPUT)

tee -quiet -variable sdc_log [list read_sdc $::env(SDC)]
check_sdc_log $sdc_log
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
