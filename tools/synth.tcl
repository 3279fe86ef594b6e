# Synthesis of one level with gatesyn
source $::env(TECH_DIR)/setup.tcl
set top $::env(TOP)
set out $::env(OUT_DIR)

set_thread_count $::env(THREADS)

# Libraries and wires
read_liberty $libs(slow)
read_lef -tech $tech_lef
read_lef -library {*}$cell_lefs {*}$macro_lefs
flow_source $::env(TECH_DIR)/rc.tcl
set_dont_use $dont_use_synth
set_tie_cells -high $tie_high -low $tie_low

# Registers as written
# Keeping every register lets the sign-off RTL check pair them by name, for about 5% more cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_gates -where_needed

# Clock gates from enables
# Inferred gates get SE tied low here. The scan swap after the floorplan moves them onto scan_en.
# GATING_EXCEPT names registers that keep their enable multiplexer and get no inferred gate.
if {[info exists ::env(GATING_EXCEPT)] && $::env(GATING_EXCEPT) ne ""} {
  set_clock_gating -cells $clock_gate_cell -except $::env(GATING_EXCEPT)
} else {
  set_clock_gating -cells $clock_gate_cell
}

# Design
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
