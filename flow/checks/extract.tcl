# Extraction of a routed level with the kit's rules, for the correlation when no final SPEF exists
if {[info exists ::env(PART_VIEW_DIR)]} {
  source flow/beid_qm/libraries.tcl
} else {
  source flow/common/libraries.tcl
}

read_db $::env(INPUT)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
