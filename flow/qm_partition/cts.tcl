# Partition clock tree, then setup and hold repair at the slow and fast corners
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/corner_report.tcl
source flow/common/corners.tcl

read_db $::env(INPUT)
source flow/common/timing.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set block [ord::get_db_block]

# Port buffers
# Every data port gets a buffer of its own, so that the top's wire ends on one pin and a scan
# chain's last flop, which also feeds logic, does not drive the port itself.
buffer_ports -inputs -outputs

# Register-file clock gates off the tree
# Each register-file clock pin is driven by a clock gate of its own, which the tree builder would
# give a subtree clocked well before the flops, so the gates come off the root now and go onto the
# register tree once it is built.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set gate_pins {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set macro_pins {}
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      set macro [[$load getInst] getMaster]
      if {[$macro isBlock]} {
        lappend macro_pins $load
      }
    }
    if {[llength $macro_pins] == 0} {
      continue
    }
    if {[llength $macro_pins] != 1} {
      flow_fail "clock gate [$gate getName] drives [llength $macro_pins] register-file pins"
    }
    lappend gate_pins $iterm [$net getName] [lindex $macro_pins 0]
    $iterm disconnect
  }
}
if {[llength $gate_pins] == 0} {
  flow_fail "no register-file clock gate on the clock roots"
}
puts "cts: [expr {[llength $gate_pins] / 3}] register-file clock gates taken off the tree"

clock_tree_synthesis -buf_list [split $::env(CTS_BUFFERS) :] -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW) -no_inverters

# Register-file clock gates on the tree
# Each gate is fed from the net above the nearest register leaf, so the register file's edge
# arrives with the flops around it, one clock gate and buffer later. A clock pin loads 25 fF,
# which the clock gate cannot drive within the slew limit, so a buffer stands between them.
proc root_net {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [$net getName]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] == "CLK"} {
      set buffer [$driver getInst]
      lappend leaves [list [root_net $net] [[$buffer findITerm A] getNet] [center [$buffer getBBox]]]
      break
    }
  }
}

set macro_buffer [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gates_by_macro [dict create]
foreach {iterm root pin} $gate_pins {
  dict lappend gates_by_macro [[$pin getInst] getName] $iterm $root $pin
}
set index 0
dict for {name gates} $gates_by_macro {
  lassign $gates first root first_pin
  lassign [center [$first_pin getBBox]] x y
  set best NULL
  foreach leaf $leaves {
    lassign $leaf leaf_root parent position
    set distance [expr {abs([lindex $position 0] - $x) + abs([lindex $position 1] - $y)}]
    if {$leaf_root == $root && ($best == "NULL" || $distance < $best_distance)} {
      set best $parent
      set best_distance $distance
    }
  }
  if {$best == "NULL"} {
    flow_fail "no register leaf of $root near $name"
  }

  # Each buffer stands in the pin channel beside its pin, and is legalized with the repairs.
  set macro_box [[$block findInst $name] getBBox]
  set side [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  foreach {iterm root pin} $gates {
    $iterm connect $best
    set gated [[[$iterm getInst] findITerm GCLK] getNet]
    $gated setSigType CLOCK
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lassign [center [$pin getBBox]] pin_x pin_y
    $buffer setLocation [expr {$pin_x + $side * 2 * $dbu}] $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s/%s behind %s on %s, %.1f um from the leaf" $name [[$pin getMTerm] getName] \
      [[$iterm getInst] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
    incr index
  }
}
global_connect

# Constraints against the built tree
# The port budgets now count from the registers' mean clock arrival, so the SDC is read again.
set ::clock_tree_built 1
source flow/common/timing.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

tee -file $out_dir/clock.rpt {report_clock_latency -digits 1}
tee -append -file $out_dir/clock.rpt {report_clock_skew -digits 1}
report_corner_timing $out_dir/timing_tree.rpt $corners
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1 > $out_dir/worst_tree.rpt

# Repair against the tree
# Hold buffers can land on setup-critical paths (the counter macros' read data at the top),
# so setup is repaired again after them, to the same margin.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose
global_connect

# Reports and checks
estimate_parasitics -placement
tee -append -file $out_dir/clock.rpt {report_clock_skew -digits 1}
report_corner_timing $out_dir/timing_corners.rpt $corners
report_stage_timing $out_dir/timing.rpt 10
report_design_area
check_constrained
check_macros
check_supplies

write_db $out_dir/$level.odb
write_def $out_dir/$level.def
write_verilog $out_dir/$level.v
