# Kit libraries and the partition's abstract views of one corner
source flow/common/libraries.tcl

read_lef $::env(PART_VIEW_DIR)/$::env(PART_MASTER).lef
read_liberty $::env(PART_VIEW_DIR)/$::env(PART_MASTER)_$corner.lib
