# Partition global route, then repair on the routed estimate with the slow and fast corners loaded
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/corner_report.tcl
source flow/common/corners.tcl

read_db $::env(INPUT)
set ::clock_tree_built 1
source flow/common/timing.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# Global route
# An overflow stops the stage here, and the congestion report names the crowded gcells.
global_route -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing $out_dir/timing_routed_estimate.rpt $corners

# Repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
global_connect

# Reports and checks
estimate_parasitics -global_routing
tee -file $out_dir/clock.rpt {report_clock_skew -digits 1}
report_corner_timing $out_dir/timing_corners.rpt $corners
report_stage_timing $out_dir/timing.rpt 10
report_design_area
check_constrained
check_macros
check_supplies

write_db $out_dir/$level.odb
write_def $out_dir/$level.def
