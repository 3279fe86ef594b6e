# Picture of the placed top for the documents: cells, macros and partitions, without wires
source $::env(TECH_DIR)/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $::env(PART_LEF)]] {
  read_lef $lef
}
read_def $::env(INPUT)

save_image -width 1400 \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(OUTPUT)
