# Top global placement around the fixed partitions and macros, then scan stitching by location
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/beid_qm/libraries.tcl

read_db $::env(INPUT)
source flow/common/timing.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Root clock gates
# The four partition gates of clock_root stand at the centre of the spine, each beside the centre
# line towards its own partition, so that the gated branches start from one point and reach the
# partitions' clock pins (middle of each pin edge) over equal distances.
set partitions [dict create]
set gates [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master == $::env(PART_MASTER) && [regexp {u_part([0-9]+)} [$inst getName] -> index]} {
    dict set partitions $index $inst
  } elseif {[string match ICG* $master] && [regexp {u_clock_root.*\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    dict set gates $index $inst
  }
}
if {[lsort [dict keys $gates]] != {0 1 2 3} || [lsort [dict keys $partitions]] != {0 1 2 3}} {
  flow_fail "expected a partition and a root clock gate for each of pipes 0 to 3"
}

set spine_bottom [[[dict get $partitions 2] getBBox] yMax]
set spine_top [[[dict get $partitions 0] getBBox] yMin]
set center_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set center_y [expr {($spine_bottom + $spine_top) / 2}]

proc row_at {y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$::center_x >= [$box xMin] && $::center_x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  flow_fail "no row through the spine's centre at [expr {double($y) / $::dbu}] um"
}

# Whether a cell of the given width fits at x in the row without covering a tap or another cell
proc free_at {row x width} {
  set box [$row getBBox]
  foreach inst [$::block getInsts] {
    set other [$inst getBBox]
    if {[$inst isPlaced] && [$other yMin] < [$box yMax] && [$box yMin] < [$other yMax]
        && [$other xMin] < $x + $width && $x < [$other xMax]} {
      return 0
    }
  }
  return 1
}

foreach index {0 1 2 3} {
  set inst [dict get $gates $index]
  set width [[$inst getMaster] getWidth]
  set row [row_at [expr {$index < 2 ? $center_y + 1 : $center_y - 1}]]
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]
  set step [expr {$index % 2 == 0 ? -$site_width : $site_width}]
  set x [expr {$row_x + (($center_x - $row_x) / $site_width) * $site_width}]
  if {$index % 2 == 0} {
    incr x [expr {-$width}]
  }
  while {![free_at $row $x $width]} {
    incr x $step
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM

  set pin_box [[[dict get $partitions $index] findITerm clk] getBBox]
  set reach [expr {abs([$pin_box xMin] + [$pin_box xMax] - 2 * $x) / 2 + abs([$pin_box yMin] + [$pin_box yMax] - 2 * $row_y) / 2}]
  puts [format "gpl: %s at %.3f %.3f, %.1f um from its partition's clock pin" \
    [$inst getName] [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}] [expr {double($reach) / $dbu}]]
}

# scan_en
# The top's own scan flops and clock gates take scan_en behind one buffer, which leaves the port's
# net to the four partitions alone and lets repair give it a chain of its own. On one shared tree
# the partitions end up several stages deep, and their setup on the pin leaves the top too little
# time. The buffer is kept from the placer, which would otherwise drop it as an inner buffer.
set scan_en_net [[$block findBTerm scan_en] getNet]
set top_loads {}
foreach iterm [$scan_en_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] != $::env(PART_MASTER)} {
    lappend top_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set scan_en_top [insert_buffer -buffer_cell $::env(SCAN_EN_BUFFER) -load_pins $top_loads \
  -buffer_name scan_en_top -net_name scan_en_top \
  -location [list [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}]]]
set_dont_touch $scan_en_top

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

source flow/beid_qm/scan_stitch.tcl

estimate_parasitics -placement
check_constrained
report_stage_timing $out_dir/timing.rpt 10

write_db $out_dir/$level.odb
write_def $out_dir/$level.def
