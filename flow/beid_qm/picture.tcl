# Picture of the top for the documents: cells, macros and partitions, and the signal wires once routed
source $::env(TECH_DIR)/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $::env(PART_LEF)]] {
  read_lef $lef
}
read_def $::env(INPUT)

# The supply straps cover the whole die, so they stay hidden.
set wires [expr {$::env(WIRES) ? "true" : "false"}]
save_image -width $::env(WIDTH) \
  -display_option [list Nets/Signal $wires] -display_option [list Nets/Clock $wires] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(OUTPUT)
