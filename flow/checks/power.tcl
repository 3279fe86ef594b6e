# Power of one level at the typical corner under the activity of a netlist simulation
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

# The constraints give port drivers and loads. The clocks go again, because the timer gives every
# clock pin the full clock activity, and the gated clocks must keep their activity from the dump.
read_sdc $::env(SDC)
delete_clock [all_clocks]

read_vcd -scope $::env(VCD_SCOPE) -begin_time $::env(BEGIN) -end_time $::env(END) $::env(VCD)
report_activity_annotation
report_power -digits 4
