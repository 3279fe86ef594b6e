# Technology, cells and the libraries of several corners in one session
source $::env(TECH_DIR)/setup.tcl
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set corners [split $::env(CORNERS) :]

set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

define_corners {*}$corners
foreach corner $corners {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
