# Partition global placement, then scan stitching by location
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/libraries.tcl

read_db $::env(INPUT)
source flow/common/timing.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

global_placement -timing_driven -density $::env(PLACE_DENSITY)

source flow/qm_partition/scan_stitch.tcl

# Timing-driven placement inserts buffers, whose supply pins join the grid here.
global_connect
estimate_parasitics -placement
check_constrained
check_macros
check_supplies 0
report_stage_timing $out_dir/timing.rpt 10

write_db $out_dir/$level.odb
write_def $out_dir/$level.def
write_verilog $out_dir/$level.v
