# Flat setup and hold of the top with its partitions, at one corner in one mode
source flow/checks/flat_design.tcl

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "FLAT mode=%s corner=%s setup_wns=%.1f setup_tns=%.1f hold_wns=%.1f hold_tns=%.1f" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

set prefix $::env(OUT_DIR)/${mode}_${corner}
report_checks -path_delay max -group_path_count 5 -format end > ${prefix}_setup.rpt
report_checks -path_delay max -fields {slew cap input_pins} -digits 1 >> ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > ${prefix}_hold.rpt
report_checks -path_delay min -fields {slew cap input_pins} -digits 1 >> ${prefix}_hold.rpt

# Worst hold across the partition boundary, each way, as the top's sign-off reads it
# The top's sign-off keeps the worst path of each endpoint, and a partition's pins are endpoints
# there. Into a partition, that is the worst path from a register through the cells on the pin's
# net inside. Out of one, it is the worst path of each top register, where that path starts inside
# a partition. Paths from and to the top's ports are left to the port budgets, since here the
# budgets count from a mean arrival that takes in the partitions' registers too.
proc inside {name} {
  foreach partition $::partitions {
    if {[string first $partition/ $name] == 0} {
      return 1
    }
  }
  return 0
}

set entries {}
foreach partition $partitions {
  foreach pin [get_pins $partition/* -filter "direction == input"] {
    set name [get_full_name $pin]
    if {$name == "$partition/clk"} {
      continue
    }
    foreach load [get_pins -quiet -of_objects [get_nets $name]] {
      if {![get_property $load is_hierarchical] && [get_property $load direction] == "input" \
          && [string first $partition/ [get_full_name $load]] == 0} {
        lappend entries $load
      }
    }
  }
}
if {[llength $entries] == 0} {
  error "flat: no cells on the partitions' input nets"
}

set into "none"
set ends [find_timing_paths -path_delay min -from [all_registers -clock_pins] -through $entries -group_path_count 1]
if {[llength $ends] > 0} {
  set end [lindex $ends 0]
  set into [format "%.1f %s %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

set out "none"
foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
  set start [get_full_name [get_property $end startpoint]]
  set stop [get_full_name [get_property $end endpoint]]
  if {[inside $start] && ![inside $stop] && [string first / $stop] > 0} {
    set slack [get_property $end slack]
    if {$out == "none" || $slack < [lindex $out 0]} {
      set out [format "%.1f %s %s" $slack $start $stop]
    }
  }
}
puts "FLAT BOUNDARY mode=$mode corner=$corner into=[join $into |] out=[join $out |]"
