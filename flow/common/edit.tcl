# Netlist edits shared by the scan scripts

# Removes the buffers, inverters and tie cells that drove a net which has lost its last load.
proc remove_dead_cone {net} {
  while {$net != "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} {
      return
    }
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}
