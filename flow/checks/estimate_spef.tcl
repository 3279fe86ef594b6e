# Placement estimate of a level's wires, written as SPEF for the flat timing run
if {[info exists ::env(PART_VIEW_DIR)]} {
  source flow/beid_qm/libraries.tcl
} else {
  source flow/common/libraries.tcl
}

read_db $::env(INPUT)
source $::env(TECH_DIR)/rc.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
