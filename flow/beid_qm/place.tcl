# Top repair and detailed placement
source flow/common/checks.tcl
source flow/beid_qm/checks.tcl
source flow/common/report.tcl
source flow/beid_qm/libraries.tcl

read_db $::env(INPUT)
source flow/common/timing.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

# A buffer at each port
buffer_ports

# Electrical repair
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation $::env(TIE_SEPARATION) [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [lindex $tie_high 0]/[lindex $tie_high 1]

# Setup repair before legalization
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Legal placement
detailed_placement
improve_placement
check_placement -verbose
global_connect

# Reports and checks
estimate_parasitics -placement
report_stage_timing $out_dir/timing.rpt 20
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} > $out_dir/paths.rpt
report_design_area
check_constrained
check_macros
check_top_supplies

write_db $out_dir/$level.odb
write_def $out_dir/$level.def
write_verilog $out_dir/$level.v
