# Supply check of the top, which has no supply pins since it is fed at the bumps
proc check_top_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type != "POWER" && $type != "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != $type} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    flow_fail "$open supply pins unconnected"
  }
  foreach name {VDD VSS} {
    if {[catch {check_power_grid -net $name -dont_require_terminals} message]} {
      flow_fail "supply net $name: $message"
    }
  }
  puts "supply check: every supply pin connected, VDD and VSS grids in one piece"
}
