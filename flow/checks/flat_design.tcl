# The top with the partitions' own netlists and parasitics, linked flat at one corner in one mode
source $::env(TECH_DIR)/setup.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set_thread_count $::env(THREADS)

# Liberty alone: the partition links from its netlist, never from its timing view
foreach lib $libs($corner) {
  read_liberty $lib
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design beid_qm

set partitions [split $::env(PARTITIONS) :]
foreach partition $partitions {
  set inside [llength [get_cells -quiet $partition/*]]
  if {$inside == 0} {
    error "flat: $partition has no cells of its own, so the partition did not link from its netlist"
  }
  puts "flat: $partition holds $inside cells"
}

# Parasitics: the top's own nets, then each partition's under its instance
puts "flat: top parasitics $::env(TOP_SPEF)"
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(PART_SPEF)
}
report_parasitic_annotation

# The port budgets count from the mean clock arrival at the registers, which the constraints measure
# as they are read, so the wires and the built tree must be known by then.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The partitions' register files take the partition's own derate, which the top's constraints do
# not name, since the top sees each partition as one block.
set derates 0
set sdc_file [open $::env(PART_COMMON_SDC)]
foreach line [split [read $sdc_file] "\n"] {
  if {[regexp {^set_timing_derate .*get_lib_cells} $line]} {
    eval $line
    incr derates
  }
}
close $sdc_file
if {$derates != 2} {
  error "flat: $derates register-file derates in $::env(PART_COMMON_SDC), where an early and a late one are expected"
}
puts "flat: register-file derates of the partition applied"
