# Flat setup and hold of the top with its partitions, at one corner in one mode
source flow/checks/flat_design.tcl

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "FLAT mode=%s corner=%s setup_wns=%.1f setup_tns=%.1f hold_wns=%.1f hold_tns=%.1f" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

set prefix $::env(OUT_DIR)/${mode}_${corner}
report_checks -path_delay max -group_path_count 5 -format end > ${prefix}_setup.rpt
report_checks -path_delay max -fields {slew cap input_pins} -digits 1 >> ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > ${prefix}_hold.rpt
report_checks -path_delay min -fields {slew cap input_pins} -digits 1 >> ${prefix}_hold.rpt
