# Top scan chains stitched by location after global placement
# SCAN_PLAN gives each chain's port index with its clock port (16:clk/17:clk/...), so no chain mixes clocks.
# SDFH has only QN, so every flop inverts the shifted bit.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
set center_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

# Port behind a net, through buffers, inverters and, for clocks, clock gates, with the inversions
proc driving_port {net through} {
  set inversions 0
  while {$net != "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $inversions]
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input NULL
    foreach {pattern pin inverts} $through {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        set input [$inst findITerm $pin]
        incr inversions $inverts
      }
    }
    if {$input == "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list "" $inversions]
}

# Scan flops by clock port
set domains [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  if {![string match SDFH* $master]} {
    flow_fail "falling-edge scan flop [$inst getName]"
  }
  lassign [driving_port [[$inst findITerm SE] getNet] {BUF* A 0 INV* A 1}] port inversions
  if {$port != "scan_en" || $inversions % 2 != 0} {
    flow_fail "scan flop [$inst getName] has SE off scan_en"
  }
  lassign [driving_port [[$inst findITerm CLK] getNet] {BUF* A 0 INV* A 1 ICG* CLK 0}] clock inversions
  if {$clock == "" || $inversions % 2 != 0} {
    flow_fail "no clock port found behind [$inst getName]"
  }
  dict lappend domains $clock $inst
}

set plan [dict create]
foreach entry [split $::env(SCAN_PLAN) /] {
  lassign [split $entry :] index clock
  dict lappend plan $clock $index
}
foreach clock [dict keys $domains] {
  if {![dict exists $plan $clock]} {
    flow_fail "[llength [dict get $domains $clock]] scan flops on $clock, which has no chain"
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a sorted list into n parts whose lengths differ by one at most
proc split_even {items n} {
  set parts {}
  set start 0
  for {set i 0} {$i < $n} {incr i} {
    set end [expr {$start + ([llength $items] - $start) / ($n - $i)}]
    lappend parts [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $parts
}

# Serpentine over columns of the band's width, west to east or east to west
proc serpentine {flops eastward} {
  global band
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set column [expr {$x / $band}]
    lappend keyed [list $column [expr {$column % 2 == 0 ? $y : -$y}] $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  if {!$eastward} {
    set ordered [lreverse $ordered]
  }
  return [lmap entry $ordered {lindex $entry 2}]
}

# The flop whose D input a flop's output reaches through buffers and inverters only
proc next_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] == "D"} {
        return $load
      }
      if {[regexp {^(BUF|INV)} $master]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return "NULL"
}

# Chains
# The spine is long and low: a clock's flops are split into stripes by x, and each chain runs out
# along the southern half of its stripe and back along the northern half, so that it starts and
# ends at the stripe's end nearer the die's centre line, where the scan pins come up.
set chains {}
dict for {clock indices} $plan {
  if {![dict exists $domains $clock]} {
    flow_fail "no scan flops on $clock for chains $indices"
  }
  set by_x [lmap entry [lsort -integer -index 0 [lmap inst [dict get $domains $clock] {
    list [lindex [center $inst] 0] $inst
  }]] {lindex $entry 1}]
  foreach index $indices stripe [split_even $by_x [llength $indices]] {
    set by_y [lmap entry [lsort -integer -index 0 [lmap inst $stripe {
      list [lindex [center $inst] 1] $inst
    }]] {lindex $entry 1}]
    lassign [split_even $by_y 2] south north
    set stripe_x [expr {([lindex [center [lindex $stripe 0]] 0] + [lindex [center [lindex $stripe end]] 0]) / 2}]
    set outward [expr {$stripe_x >= $center_x}]
    set flops [concat [serpentine $south $outward] [serpentine $north [expr {!$outward}]]]

    # A synchronizer's first stage goes right before its second stage, so that its output feeds
    # no flop but the second stage and a chain never ends on it.
    foreach inst $flops {
      if {![regexp {sync\.stage\\?\[0\\?\]} [$inst getName]]} {
        continue
      }
      set second [next_stage $inst]
      if {$second == "NULL" || [lsearch -exact $flops $second] < 0} {
        flow_fail "no second stage in chain $index behind [$inst getName]"
      }
      set flops [lsearch -all -inline -not -exact $flops $inst]
      set flops [linsert $flops [lsearch -exact $flops $second] $inst]
    }
    lappend chains [list $index $clock $flops]
  }
}

# Wiring and the chain file for the shift simulation
file mkdir $::env(SCAN_DIR)
set report [open $::env(SCAN_DIR)/chains.txt w]
puts $report "# chain clock edge length inverting; then position, flop, bit at QN inverted against scan_in"
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index clock flops
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in == "NULL" || $scan_out == "NULL"} {
    flow_fail "no scan port for chain $index"
  }

  set net [$scan_in getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $net
    }
  }

  # The RTL ties the top's scan_out low, so its tie cell goes before the last flop drives the port.
  set old [$scan_out getNet]
  if {$old != "NULL"} {
    $scan_out disconnect
    set driver [$old getFirstOutput]
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1 && $driver != "NULL"
        && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net

  set length [llength $flops]
  puts $report "chain $index $clock H $length [expr {$length % 2 == 1 ? "inverting" : "non-inverting"}]"
  set position 0
  foreach inst $flops {
    incr position
    puts $report "  $position [$inst getName] [expr {$position % 2}]"
  }
  puts "scan: chain $index on $clock with $length flops"
}
close $report

# Ties and buffers whose output now reaches nothing go, with their nets, until none is left. The
# RTL's tied scan outputs came with a buffer, and a dead buffer on a net that keeps a port's name
# would stand as a second driver of that port in the written netlist.
set swept 1
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        puts "scan: dead [[$inst getMaster] getName] [$inst getName] on [$net getName] removed"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set swept 1
        break
      }
    }
  }
}
