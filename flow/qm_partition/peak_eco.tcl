# Partition ECO on the routed database of release 1.2: PEAK_HELD_CELLS at register index 7
#
# Every start cell keeps its place. The new cells go into the free sites beside the register
# logic, the new flops join an existing scan chain and hang on the clock tree's leaves, and only
# the nets whose pins changed are routed again.
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/corner_report.tcl
source flow/common/corners.tcl

read_db $::env(INPUT)
set ::clock_tree_built 1
source flow/common/timing.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bits 13

# Global routing follows every edit from here, so that only the changed nets get new guides.
global_route -start_incremental

# Start database
# Flops keep their register names with the mapped cell's suffix, such as u_admit.held_cells\[3\]$_SDFF_PP0_.
set registers [dict create]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells $inst [$inst getPlacementStatus]
  if {[regexp {^(.*)\$_[A-Z0-9_]+$} [$inst getName] -> register]} {
    dict set registers [string map {\\ {}} $register] $inst
  }
}
puts "eco: [dict size $start_cells] cells and [dict size $registers] registers in the start database"

proc register {name} {
  if {![dict exists $::registers $name]} {
    flow_fail "no register $name in the start database"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net == "NULL"} {
    flow_fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nets whose pins change, routed again below
set touched [dict create]
proc touch {net} {
  dict set ::touched $net 1
}

# Inputs of the new logic
# SDFH has only QN, so each register is read inverted.
set we_n [pin_net [register cfg_we_q] QN]
set valid_n [pin_net [register cfg_valid_q] QN]
for {set k 0} {$k < 3} {incr k} {
  set addr_n($k) [pin_net [register "cfg_addr_q\[$k\]"] QN]
}
set held_flops {}
set read_flops {}
for {set i 0} {$i < $bits} {incr i} {
  set held($i) [register "u_admit.held_cells\[$i\]"]
  set held_n($i) [pin_net $held($i) QN]
  set read($i) [register "u_regs.read_data\[$i\]"]
  lappend held_flops $held($i)
  lappend read_flops $read($i)
}
foreach net [concat $we_n $valid_n $addr_n(0) $addr_n(1) $addr_n(2) [lmap i [lsort -integer [array names held_n]] {set held_n($i)}]] {
  touch $net
}

# Centre of the register logic that the new cells join
set xs 0
set ys 0
foreach inst [concat $held_flops $read_flops] {
  lassign [center $inst] x y
  incr xs $x
  incr ys $y
}
set count [llength [concat $held_flops $read_flops]]
set middle [list [expr {$xs / $count}] [expr {$ys / $count}]]
puts "eco: register logic centred at [expr {[lindex $middle 0] / double($dbu)}] [expr {[lindex $middle 1] / double($dbu)}] um"

# Reset
# The partition's reset is the QN of rst_q (reset = ~rst_q) and fans out through buffers and
# inverters. The new gates take the net of the same polarity whose driver is nearest.
set root [pin_net [register rst_q] QN]
set queue [list [list $root 0]]
set reset_net $root
set reset_distance [distance [center [[$root getFirstOutput] getInst]] $middle]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set next $inverted
    } elseif {[string match INV* $master]} {
      set next [expr {1 - $inverted}]
    } else {
      continue
    }
    set out [pin_net $inst Y]
    lappend queue [list $out $next]
    if {$next == 0 && [distance [center $inst] $middle] < $reset_distance} {
      set reset_net $out
      set reset_distance [distance [center $inst] $middle]
    }
  }
}
touch $reset_net
puts "eco: reset from [$reset_net getName], driver [expr {$reset_distance / double($dbu)}] um from the centre"

# Clock, scan enable
# Each new flop takes the leaf net and scan enable of the held-cell flop of its bit. The leaf must
# come from the clk port through clock buffers alone, since the peak follows every change of the
# held count.
proc ungated_leaf {net} {
  set leaf $net
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      flow_fail "clock net [$leaf getName] has no driver"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|CLKBUF|INV)} [[$inst getMaster] getName]]} {
      flow_fail "clock net [$leaf getName] passes [$inst getName] ([[$inst getMaster] getName])"
    }
    set net [pin_net $inst A]
  }
  if {[[lindex [$net getBTerms] 0] getName] != "clk"} {
    flow_fail "clock net [$leaf getName] comes from [[lindex [$net getBTerms] 0] getName]"
  }
  return $leaf
}

for {set i 0} {$i < $bits} {incr i} {
  set clock($i) [ungated_leaf [pin_net $held($i) CLK]]
  set scan_enable($i) [pin_net $held($i) SE]
  touch $clock($i)
  touch $scan_enable($i)
}

# New cells and nets
set added {}
proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net == "NULL"} {
    flow_fail "net $name exists"
  }
  touch $net
  return $net
}

proc add_cell {master name pins} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell == "NULL"} {
    flow_fail "no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst == "NULL"} {
    flow_fail "cell $name exists"
  }
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL"} {
      flow_fail "$master has no pin $pin"
    }
    $iterm connect $net
  }
  lappend ::added $inst
  return $inst
}

# Register address decode
# addr7 is cfg_addr_q == 7, read_select a read of index 7 (the read data register samples
# whenever cfg_we_q is low), write_n no write to index 7 this cycle.
set addr7 [add_net eco_net_addr7]
set read_select [add_net eco_net_read_select]
set write_enable [add_net eco_net_write_enable]
set write_n [add_net eco_net_write_n]
add_cell NOR3xp33_ASAP7_75t_R eco_peak_addr7 [dict create A $addr_n(0) B $addr_n(1) C $addr_n(2) Y $addr7]
add_cell AND2x4_ASAP7_75t_R eco_peak_read_select [dict create A $addr7 B $we_n Y $read_select]
add_cell NOR2xp33_ASAP7_75t_R eco_peak_write_enable [dict create A $we_n B $valid_n Y $write_enable]
add_cell NAND2xp5_ASAP7_75t_R eco_peak_write_n [dict create A $addr7 B $write_enable Y $write_n]

# Peak register nets
for {set i 0} {$i < $bits} {incr i} {
  set peak_n($i) [add_net eco_net_peak_n_$i]
  set peak($i) [add_net eco_net_peak_$i]
  set next_state($i) [add_net eco_net_next_$i]
}

# Comparison
# not_above(i+1) is low when held_cells[i:0] > peak[i:0]. It ripples from bit 0 as the
# complemented carry of peak_n + held_cells, so each stage is one majority gate.
for {set i 0} {$i < $bits} {incr i} {
  add_cell INVx1_ASAP7_75t_R eco_peak_value_$i [dict create A $peak_n($i) Y $peak($i)]
}
set not_above(1) [add_net eco_net_not_above_1]
add_cell OR2x2_ASAP7_75t_R eco_peak_compare_0 [dict create A $peak(0) B $held_n(0) Y $not_above(1)]
for {set i 1} {$i < $bits} {incr i} {
  set not_above([expr {$i + 1}]) [add_net eco_net_not_above_[expr {$i + 1}]]
  add_cell MAJx2_ASAP7_75t_R eco_peak_compare_$i \
    [dict create A $peak($i) B $held_n($i) C $not_above($i) Y $not_above([expr {$i + 1}])]
}

# Load on a write to index 7 or a larger held count, otherwise keep
set load [add_net eco_net_load]
set keep [add_net eco_net_keep]
add_cell NAND2x1p5_ASAP7_75t_R eco_peak_load [dict create A $write_n B $not_above($bits) Y $load]
add_cell AND2x4_ASAP7_75t_R eco_peak_keep [dict create A $write_n B $not_above($bits) Y $keep]

# Next state and flops
# next = ~(load & ~held | keep & ~peak | reset), with the names that synthesis gives the register.
for {set i 0} {$i < $bits} {incr i} {
  add_cell AOI221xp5_ASAP7_75t_R eco_peak_next_$i \
    [dict create A1 $load A2 $held_n($i) B1 $keep B2 $peak_n($i) C $reset_net Y $next_state($i)]
  set flop($i) [add_cell SDFHx1_ASAP7_75t_R [format {u_regs.peak_held_cells\[%d\]$_SDFFE_PP0P_} $i] \
    [dict create CLK $clock($i) D $next_state($i) SE $scan_enable($i) QN $peak_n($i)]]
}

# Read data
# Index 7 read 0 before, so the peak is ORed into each read data bit under read_select.
for {set i 0} {$i < $bits} {incr i} {
  set data [pin_net $read($i) D]
  touch $data
  set merged [add_net eco_net_read_$i]
  [$read($i) findITerm D] disconnect
  add_cell AO21x1_ASAP7_75t_R eco_peak_read_$i [dict create A1 $read_select A2 $peak($i) B $data Y $merged]
  [$read($i) findITerm D] connect $merged
}

# Placement targets
# Each bit's cells start at its held-cell flop, the read gates at their read data flop, and the
# shared gates at the centre. The detailed placer then moves them to the nearest free sites.
foreach inst $added {
  set name [$inst getName]
  if {[regexp {_(\d+)$} $name -> i] && ![string match eco_peak_not_above* $name]} {
    if {[string match eco_peak_read_* $name] && $name != "eco_peak_read_select"} {
      set target [center $read($i)]
    } else {
      set target [center $held($i)]
    }
  } elseif {[regexp {peak_held_cells\\\[(\d+)\\\]} $name -> i]} {
    set target [center $held($i)]
  } else {
    set target $middle
  }
  $inst setLocation [lindex $target 0] [lindex $target 1]
  $inst setPlacementStatus PLACED
}

# Scan
# The new flops join the chain of the start flop nearest the centre, right behind it, in order of
# distance from it. Each chain keeps SDFH's inversion per flop, and the chain file is written anew
# for the shift simulation.
set chain_file [open $::env(CHAINS_IN)]
set chains {}
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^chain (\d+) (\S+) ([HL]) (\d+)} $line -> chain clock_name edge length]} {
    lappend chains $chain
    set chain_clock($chain) [list $clock_name $edge]
    set chain_flops($chain) {}
  } elseif {[regexp {^\s+(\d+) (\S+) [01]$} $line -> position name]} {
    lappend chain_flops($chain) $name
  } elseif {[string trim $line] != "" && ![string match #* $line]} {
    flow_fail "cannot read chain file line '$line'"
  }
}
close $chain_file

set after NULL
set after_distance 0
foreach chain $chains {
  foreach name [lrange $chain_flops($chain) 0 end-1] {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      flow_fail "chain $chain names $name, which is not in the database"
    }
    set d [distance [center $inst] $middle]
    if {$after == "NULL" || $d < $after_distance} {
      set after $inst
      set after_distance $d
      set after_chain $chain
    }
  }
}
set position [lsearch -exact $chain_flops($after_chain) [$after getName]]
set before [$block findInst [lindex $chain_flops($after_chain) [expr {$position + 1}]]]

set order {}
set from [center $after]
set left [lmap i [lsort -integer [array names flop]] {set flop($i)}]
while {[llength $left] > 0} {
  set best [lindex [lsort -integer -index 0 [lmap inst $left {list [distance [center $inst] $from] $inst}]] 0 1]
  lappend order $best
  set left [lsearch -all -inline -not -exact $left $best]
  set from [center $best]
}

set shift [pin_net $before SI]
touch $shift
[$before findITerm SI] disconnect
foreach inst $order {
  [$inst findITerm SI] connect $shift
  set shift [pin_net $inst QN]
}
[$before findITerm SI] connect $shift
puts "eco: [llength $order] flops stitched into chain $after_chain after [$after getName]"

set chain_flops($after_chain) [linsert $chain_flops($after_chain) [expr {$position + 1}] \
  {*}[lmap inst $order {$inst getName}]]
set report [open $out_dir/chains.txt w]
puts $report "# chain clock edge length inverting; then position, flop, bit at QN inverted against scan_in"
foreach chain $chains {
  lassign $chain_clock($chain) clock_name edge
  set length [llength $chain_flops($chain)]
  puts $report "chain $chain $clock_name $edge $length [expr {$length % 2 == 1 ? "inverting" : "non-inverting"}]"
  set position 0
  foreach name $chain_flops($chain) {
    incr position
    puts $report "  $position $name [expr {$position % 2}]"
  }
}
close $report

# Detailed placement of the new cells alone
# The fillers come out and every start cell is locked, so that the placer moves only the new
# cells. Fillers that still fit go back where they stood, with their names, and the rest of the
# gaps are filled anew.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "CORE_SPACER" || [string match FILLER_* [$inst getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
foreach inst [$block getInsts] {
  if {[dict exists $start_cells $inst]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start_cells $inst]} {
    $inst setPlacementStatus [dict get $start_cells $inst]
  }
}

foreach inst $added {
  set name [$inst getName]
  puts [format "eco: placed %-44s %-24s at %7.3f %7.3f" $name [[$inst getMaster] getName] \
    [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
}

# Routing of the touched nets
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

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
restore_fillers $fillers
filler_placement $fill_cells
check_placement -verbose
global_connect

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

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
write_spef $out_dir/extracted.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/extracted.spef
}
report_corner_timing $out_dir/timing_corners.rpt $corners
report_checks -path_delay max -corner slow -through [get_nets eco_net_*] -format full_clock_expanded -digits 1 \
  > $out_dir/peak_setup.rpt
report_checks -path_delay min -corner fast -through [get_nets eco_net_*] -format full_clock_expanded -digits 1 \
  > $out_dir/peak_hold.rpt
puts "eco: [llength $added] cells added, [dict size $touched] nets routed again"
report_design_area
check_macros
check_supplies
