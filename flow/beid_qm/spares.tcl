# Top spare cells in the spine and channels, placed between global placement and legalization
source flow/common/checks.tcl
source flow/beid_qm/libraries.tcl

read_db $::env(INPUT)
source flow/spares/spares.tcl

global_connect
check_supplies 0

write_db $out_dir/$level.odb
write_def $out_dir/$level.def
write_verilog $out_dir/$level.v
