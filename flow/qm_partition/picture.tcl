# Picture of the placed or routed partition for the documents, WIDTH pixels wide
source $::env(TECH_DIR)/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(INPUT)

# Cells, macros and, once routed, the signal wires: the supply straps would hide them
save_image -width $::env(WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(OUTPUT)
