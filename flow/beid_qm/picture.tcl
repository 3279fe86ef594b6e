# Picture of the top for the documents: cells, macros and partitions, and the signal wires once routed
source $::env(TECH_DIR)/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $::env(PART_LEF)]] {
  read_lef $lef
}
read_def $::env(INPUT)

# Spare clusters
# Highlights need the GUI, whose view is empty offscreen, so the image takes the die as its area.
select -type Inst -name $::env(SPARE_PREFIX)* -highlight 0
set die [[ord::get_db_block] getDieArea]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list [expr {double([$die xMin]) / $microns}] [expr {double([$die yMin]) / $microns}] \
  [expr {double([$die xMax]) / $microns}] [expr {double([$die yMax]) / $microns}]]

# The supply straps cover the whole die, so they stay hidden.
set wires [expr {$::env(WIRES) ? "true" : "false"}]
save_image -area $area -width $::env(WIDTH) \
  -display_option [list Nets/Signal $wires] -display_option [list Nets/Clock $wires] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(OUTPUT)
exit
