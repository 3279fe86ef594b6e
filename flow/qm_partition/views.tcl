# Hand-off views of the routed partition, one view to a session
source flow/common/checks.tcl
source flow/common/libraries.tcl

read_db $::env(INPUT)

switch $::env(VIEW) {
  abstract {
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
  }

  timing {
    # The kit has one set of extraction rules, so every corner's SPEF holds the same
    # parasitics. Each corner still extracts in its own session, so that its timing model
    # and its SPEF come from one run. The nets that the router left with markers extract as
    # in the final stage.
    extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
    write_spef $out_dir/${level}_$corner.spef
    read_spef $out_dir/${level}_$corner.spef

    # The views' constraints hold the clock and the sign-off derates. The derates reach the
    # model's setup and hold arcs only, and a driving cell on clk would go into every arc.
    tee -quiet -variable sdc_log [list read_sdc $::env(SDC)]
    check_sdc_log $sdc_log
    set_propagated_clock [all_clocks]

    write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib
  }

  constraints {
    # The port budgets are set against the mean clock arrival of this layout's registers,
    # so the mode's constraints are read on the built tree and written out with every value
    # resolved.
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    tee -quiet -variable sdc_log [list read_sdc $::env(SDC)]
    check_sdc_log $sdc_log

    write_sdc -digits 4 $out_dir/${level}_$::env(MODE).sdc
  }

  default {
    flow_fail "unknown view $::env(VIEW)"
  }
}
