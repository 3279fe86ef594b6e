# Top threshold swap for leakage on extracted wires, at the slow, fast and typical corners
source flow/common/checks.tcl
source flow/beid_qm/corners.tcl

read_db $::env(INPUT)
set ::clock_tree_built 1
source flow/common/timing.tcl
set_propagated_clock [all_clocks]

# Extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/extracted.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/extracted.spef
}

source flow/vt/swap.tcl
