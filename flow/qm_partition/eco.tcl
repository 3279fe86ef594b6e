# Partition repair on extracted wires at the slow and fast corners, with the changed nets routed
# again; a routed database that meets both corners passes through unchanged
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/corner_report.tcl
source flow/common/corners.tcl

read_db $::env(INPUT)
set ::clock_tree_built 1
source flow/common/timing.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# The routed database is written as it stands ahead of the extraction, which drops the router's
# patches. A repair below writes it again.
write_db $out_dir/$level.odb
write_def $out_dir/$level.def

# Extraction
# The nets that the router left with markers still extract, since the route stage counts them.
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
write_spef $out_dir/extracted.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/extracted.spef
}
report_corner_timing $out_dir/timing_before.rpt $corners

# Puts back each filler whose sites are still free, and returns the count
proc restore_fillers {fillers} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set taken [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
  dict for {y spans} $taken {
    dict set taken $y [lsort -integer -index 0 $spans]
  }
  set restored 0
  foreach filler $fillers {
    lassign $filler name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        lassign $span left end
        if {$left >= $right} {
          break
        }
        if {$end > $x} {
          set free 0
          break
        }
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    }
  }
  puts "eco: [llength $fillers] fillers taken out, $restored put back"
  return $restored
}

set setup_misses 0
set hold_misses 0
foreach corner $corners {
  if {[worst_slack -max -corner $corner] < 0} {
    incr setup_misses
  }
  if {[worst_slack -min -corner $corner] < 0} {
    incr hold_misses
  }
}
set misses [expr {$setup_misses + $hold_misses}]

if {$misses > 0} {
  # Repair
  # Fillers come out so that new and resized cells find room. Those that still fit go back where
  # they stood afterwards, because the wires were routed around their M1 shapes, and only the
  # gaps left by the moved cells are filled anew.
  set block [ord::get_db_block]
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] == "CORE_SPACER" || [string match FILLER_* [$inst getName]]} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
  global_route -start_incremental
  # Each repair runs only where its check misses: hold padding toward a margin on ends that
  # already meet took 327 buffers on a trial and left the router 400 markers it could not clear.
  if {$setup_misses > 0} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  }
  if {$hold_misses > 0} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  }
  detailed_placement
  global_route -end_incremental
  restore_fillers $fillers
  filler_placement $fill_cells
  check_placement -verbose
  global_connect

  # Route of the changed nets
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
  write_db $out_dir/$level.odb
  write_def $out_dir/$level.def
} else {
  puts "eco: both corners met on extracted wires, nothing to repair"
}

# Reports and checks
report_design_area
check_macros
check_supplies
