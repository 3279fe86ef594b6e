# Partition final database: netlist, DEF, extraction and timing at the slow and fast corners
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/corner_report.tcl
source flow/common/corners.tcl

read_db $::env(INPUT)
set ::clock_tree_built 1
source flow/common/timing.tcl
set_propagated_clock [all_clocks]

# Final checks
check_placement -verbose
global_connect
check_macros
check_supplies
check_constrained

# The database and DEF are written ahead of the extraction, which drops the router's patches.
write_db $out_dir/$level.odb
write_def $out_dir/$level.def
write_verilog $out_dir/$level.v

# Extraction
# The kit has one set of extraction rules, so one SPEF serves both corners. The nets that the
# router left with markers still extract, since their faults are counted at the route stage.
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
write_spef $out_dir/$level.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/$level.spef
}

# Reports
report_corner_timing $out_dir/timing_corners.rpt $corners
report_stage_timing $out_dir/timing.rpt 10
tee -file $out_dir/clock.rpt {report_clock_latency -digits 1}
tee -append -file $out_dir/clock.rpt {report_clock_skew -digits 1}
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1 > $out_dir/worst_setup.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1 > $out_dir/worst_hold.rpt
report_design_area
