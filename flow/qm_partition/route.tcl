# Partition filler cells, detailed route and antenna check
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/corner_report.tcl
source flow/common/corners.tcl

read_db $::env(INPUT)
set ::clock_tree_built 1
source flow/common/timing.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# Fill before routing, so that the router sees every cell the GDS will hold
filler_placement $fill_cells
check_placement -verbose
global_connect

# Detailed route
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer $::env(MIN_LAYER) \
  -top_routing_layer $::env(MAX_LAYER) -verbose 1

proc violations {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  return [list [regexp -all {violation type:} $text] \
    [lsort -unique [regexp -all -inline {net:[^ \n]+} $text]]]
}

lassign [violations $out_dir/drc.rpt] count nets
puts "route: $count routing violations on [llength $nets] nets"
if {$count > 0} {
  flow_fail "$count routing violations left, see $out_dir/drc.rpt"
}

set antennas [check_antennas -report_file $out_dir/antenna.rpt]
if {$antennas > 0} {
  flow_fail "$antennas antenna violations, see $out_dir/antenna.rpt"
}

# Reports and checks
estimate_parasitics -global_routing
report_corner_timing $out_dir/timing_corners.rpt $corners
report_design_area
check_macros
check_supplies

write_db $out_dir/$level.odb
write_def $out_dir/$level.def
