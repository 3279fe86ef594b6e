# Kit libraries and the partition's views of several corners in one session
source flow/common/corners.tcl

read_lef $::env(PART_VIEW_DIR)/$::env(PART_MASTER).lef
foreach corner $corners {
  read_liberty -corner $corner $::env(PART_VIEW_DIR)/$::env(PART_MASTER)_$corner.lib
}
