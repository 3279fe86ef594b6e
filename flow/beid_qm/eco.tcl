# Top repair on extracted wires: setup and hold at the slow and fast corners, with the changed nets
# routed again. A layout that meets both corners with the margins passes through unchanged.
source flow/common/checks.tcl
source flow/beid_qm/checks.tcl
source flow/common/report.tcl
source flow/common/corner_report.tcl
source flow/beid_qm/corners.tcl

read_db $::env(INPUT)
set ::clock_tree_built 1
source flow/common/timing.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

proc extracted {corners} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::out_dir/extracted.spef
  foreach corner $corners {
    read_spef -corner $corner $::out_dir/extracted.spef
  }
}

# The threshold swap that follows keeps the slow corner's setup slack within CORRELATION_ROOM of the
# tree stage's worst path, and cannot add slack. A layout that reads below that on extracted wires is
# repaired here to ECO_ROOM above it, since the tree stage's estimate can miss a long wire by more
# than the 25 ps between the stages' margins (the scan outputs' wires to the south edge).
set handle [open $::env(CTS_REPORT)]
set text [read $handle]
close $handle
if {![regexp {slack\s+depth[^\n]*\n\s*(-?[0-9.]+)\s} $text -> post_cts]} {
  flow_fail "no worst path in $::env(CTS_REPORT)"
}
set setup_margin [expr {max($::env(SETUP_MARGIN), $post_cts - $::env(CORRELATION_ROOM) + $::env(ECO_ROOM))}]
puts [format "eco: setup margin %.1f ps (post-CTS worst path %.1f ps)" $setup_margin $post_cts]

proc failing {corners} {
  foreach corner $corners {
    if {[worst_slack -min -corner $corner] < 0} {
      return 1
    }
  }
  return [expr {[worst_slack -max -corner slow] < $::setup_margin || [worst_slack -max -corner fast] < 0}]
}

extracted $corners
report_corner_timing $out_dir/timing_before.rpt $corners

if {[failing $corners]} {
  # Repair
  # Fillers come out so that new and resized cells find room, and go back once they are placed.
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
  filler_placement $fill_cells
  check_placement -verbose
  global_connect

  # Detailed route of the changed nets
  detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer $::env(MIN_LAYER) \
    -top_routing_layer $::env(MAX_LAYER) -verbose 1
  set handle [open $out_dir/drc.rpt]
  set count [regexp -all {violation type:} [read $handle]]
  close $handle
  puts "eco: $count routing violations"
  if {$count > 0} {
    flow_fail "$count routing violations left, see $out_dir/drc.rpt"
  }
  set antennas [check_antennas -report_file $out_dir/antenna.rpt]
  if {$antennas > 0} {
    flow_fail "$antennas antenna violations, see $out_dir/antenna.rpt"
  }

  # The database and DEF are written ahead of the extraction, which drops the router's patches.
  # A database cannot be read again in the same session.
  write_db $out_dir/$level.odb
  write_def $out_dir/$level.def
  extracted $corners
} else {
  puts "eco: both corners met on extracted wires, nothing to repair"
  write_db $out_dir/$level.odb
  write_def $out_dir/$level.def
}

# Reports and checks
report_corner_timing $out_dir/timing_corners.rpt $corners
report_stage_timing $out_dir/timing.rpt 10
report_design_area
check_macros
check_top_supplies
