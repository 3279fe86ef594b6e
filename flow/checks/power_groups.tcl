# Power of every instance of one level, with the connections that attribute logic to registers
source flow/checks/power.tcl

set out $::env(GROUP_OUT)
report_power -instances [get_cells *] -digits 6 > $out.power

# driven nets and their loads
set block [ord::get_db_block]
set file [open $out.nets w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "FILLER*" $master] || [string match "TAPCELL*" $master] || [string match "DECAP*" $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL"} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
    puts $file "[$inst getName] $master [$net getName] $loads"
  }
}
close $file
