# Synthesis of the top with gatesyn, the partitions read as cells of their timing view
source $::env(TECH_DIR)/setup.tcl
set top $::env(TOP)
set out $::env(OUT_DIR)

set_thread_count $::env(THREADS)

# Libraries and wires
# The partition's view goes after the kit's files, since the first file read sets the time unit.
read_liberty $libs(slow)
read_liberty $::env(PART_LIBERTY)
read_lef -tech $tech_lef
read_lef -library {*}$cell_lefs {*}$macro_lefs $::env(PART_LEF)
flow_source $::env(TECH_DIR)/rc.tcl
set_dont_use $dont_use_synth
set_tie_cells -high $tie_high -low $tie_low

# Registers as written, as for the partition
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_gates -where_needed

# Clock gates from enables
set_clock_gating -cells $clock_gate_cell

# Design, with the partition's RTL left out in favour of its view
set parameters {}
foreach assignment $::env(PARAMETERS) {
  lappend parameters -parameter $assignment
}
foreach assignment $::env(DEFINES) {
  lappend parameters -define $assignment
}
set boxes {}
foreach box $::env(BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$parameters {*}$boxes {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC)

synthesize -stages $out/stages

# Reports
puts "==== results"
report_results
puts "==== cells"
report_cell_usage -flat
puts "==== estimate"
report_estimate -path_count 4
puts "==== worst paths"
report_checks -path_count 10 -format end
report_checks -path_count 3

write_netlist $out/$top.v
