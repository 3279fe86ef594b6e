# Connectivity of a level's synthesized netlist for the cell count by unit
if {[info exists ::env(PART_VIEW_DIR)]} {
  source flow/beid_qm/libraries.tcl
} else {
  source flow/common/libraries.tcl
}

read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
source flow/checks/unit_graph.tcl
puts "UNIT GRAPH DUMPED"
