# Standard-cell power of one level by instance, with the level's connectivity for the unit attribution
if {[info exists ::env(PART_VIEW_DIR)]} {
  source flow/beid_qm/libraries.tcl
} else {
  source flow/common/libraries.tcl
}

read_db $::env(INPUT)
source $::env(TECH_DIR)/rc.tcl
if {$::env(SPEF) != ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Activity as for the idle power check, so that the totals agree
read_sdc $::env(SDC)
delete_clock [all_clocks]
read_vcd -scope $::env(VCD_SCOPE) -begin_time $::env(BEGIN) -end_time $::env(END) $::env(VCD)
report_activity_annotation

puts "==== level"
report_power -digits 6

# Every instance of the block, physical cells included, so that none goes unclassified
sta::redirect_file_begin $::env(INSTANCES)
report_power -instances [get_cells *] -digits 6
sta::redirect_file_end

source flow/checks/unit_graph.tcl
puts "POWER BREAKDOWN DUMPED"
