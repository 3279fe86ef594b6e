# Connectivity of the loaded block for unit attribution: instances, their signal pins and the ports
set graph [open $::env(GRAPH) w]
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  puts $graph "I\t$name\t[$master getName]\t[$master getType]\t[$inst getSourceType]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set mterm [$iterm getMTerm]
    puts $graph "P\t$name\t[$mterm getName]\t[$mterm getIoType]\t[$mterm getSigType]\t[$net getName]"
  }
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $graph "B\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
}
close $graph
