# Picture of the placed or routed partition for the documents, WIDTH pixels wide
source $::env(TECH_DIR)/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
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

# Cells, macros and, once routed, the signal wires: the supply straps would hide them
save_image -area $area -width $::env(WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(OUTPUT)
exit
