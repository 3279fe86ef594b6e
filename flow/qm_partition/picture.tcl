# Picture of the placed partition for the documents
source $::env(TECH_DIR)/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(INPUT)

# Cells and macros only, since the supply straps would hide the placement
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(OUTPUT)
