# Scan chains stitched by location after global placement
# Each chain runs up the west half of its stripe and back down the east half, so it starts and
# ends near the south edge. SDFH has only QN, so every flop inverts the shifted bit.
source flow/common/edit.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set band [expr {$::env(SCAN_BAND) * $dbu}]

# Port behind a net, through buffers, inverters and, for clocks, clock gates.
# Returns the port and the number of inversions on the way.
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

# Scan flops by clock and edge
set domains [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])} $master -> edge]} {
    continue
  }
  lassign [driving_port [[$inst findITerm SE] getNet] {BUF* A 0 HB* A 0 INV* A 1 CKINV* A 1}] port inversions
  if {$port != "scan_en" || $inversions % 2 != 0} {
    flow_fail "scan flop [$inst getName] has SE off scan_en"
  }
  lassign [driving_port [[$inst findITerm CLK] getNet] {BUF* A 0 HB* A 0 INV* A 1 CKINV* A 1 ICG* CLK 0}] clock inversions
  if {$clock == "" || $inversions % 2 != 0} {
    flow_fail "no clock port found behind [$inst getName]"
  }
  dict lappend domains "$clock $edge" $inst
}
if {[dict size $domains] > $chain_count} {
  flow_fail "[dict size $domains] clock domains for $chain_count chains"
}

# Chains per domain: one each, then one at a time to the domain with the longest chains
set plan [dict create]
dict for {domain flops} $domains {
  dict set plan $domain 1
}
for {set given [dict size $plan]} {$given < $chain_count} {incr given} {
  set longest ""
  dict for {domain count} $plan {
    set length [expr {double([llength [dict get $domains $domain]]) / $count}]
    if {$longest == "" || $length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr plan $longest
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine over bands of rows, going north or south
proc serpentine {flops north} {
  global band
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 == 0 ? $x : -$x}] $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  if {!$north} {
    set ordered [lreverse $ordered]
  }
  return [lmap entry $ordered {lindex $entry 2}]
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

set chains {}
dict for {domain count} $plan {
  set by_x [lmap entry [lsort -integer -index 0 [lmap inst [dict get $domains $domain] {
    list [lindex [center $inst] 0] $inst
  }]] {lindex $entry 1}]
  foreach stripe [split_even $by_x $count] {
    lassign [split_even $stripe 2] west east
    lappend chains [list $domain [concat [serpentine $west 1] [serpentine $east 0]]]
  }
}

# Wiring and the chain file for the shift simulation
file mkdir $::env(SCAN_DIR)
set report [open $::env(SCAN_DIR)/chains.txt w]
puts $report "# chain clock edge length inverting; then position, flop, bit at QN inverted against scan_in"
set index 0
foreach chain $chains {
  lassign $chain domain flops
  lassign $domain clock edge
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

  # The RTL ties scan_out low, so the tie and its port buffer go before the last flop drives the port.
  set old [$scan_out getNet]
  $scan_out disconnect
  remove_dead_cone $old
  $scan_out connect $net

  set length [llength $flops]
  puts $report "chain $index $clock $edge $length [expr {$length % 2 == 1 ? "inverting" : "non-inverting"}]"
  set position 0
  foreach inst $flops {
    incr position
    puts $report "  $position [$inst getName] [expr {$position % 2}]"
  }
  puts "scan: chain $index on $clock ($edge) with $length flops"
  incr index
}
close $report
if {$index != $chain_count} {
  flow_fail "stitched $index chains, expected $chain_count"
}
