# Technology, cells and libraries of one corner
source $::env(TECH_DIR)/setup.tcl
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs($corner) {
  read_liberty $lib
}
