# Mux-D scan twins for every flop, and scan_en on every clock gate
# The swap is done on the database because scan_replace crashes on this kit,
# and odb cannot swap masters whose pin counts differ, so each flop is rebuilt.
source flow/common/edit.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} {
    continue
  }
  if {[regexp {^SDF} $master]} {
    flow_fail "scan flop $master in the netlist before the swap ([$inst getName])"
  }
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_\w+)$} $master -> edge size suffix]} {
    flow_fail "flop $master has no scan twin ([$inst getName])"
  }
  set twin [$db findMaster SDF${edge}x${size}_$suffix]
  if {$twin == "NULL"} {
    flow_fail "no master SDF${edge}x${size}_$suffix"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}
puts "scan swap: $swapped flops"

# Inferred gates come with SE on a tie-low cell; instantiated ones already have scan_en.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net == $scan_en} {
    continue
  }
  set driver [expr {$net == "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver == "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    flow_fail "clock gate [$inst getName] has SE on [expr {$net == "NULL" ? "nothing" : [$net getName]}]"
  }
  $enable disconnect
  $enable connect $scan_en
  remove_dead_cone $net
  incr moved
}
puts "scan swap: $moved inferred clock gates moved to scan_en"
