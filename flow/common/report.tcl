# Timing summary of a stage: WNS, TNS and the worst paths with their logic depth

proc path_depth {path_end} {
  set cells {}
  set points [get_property $path_end points]
  set first [get_property [lindex $points 0] pin]
  set launch [expr {[get_property $first is_port] ? "" : [get_full_name [get_property $first instance]]}]
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_full_name [get_property $pin instance]]
    if {[get_property $pin direction] == "output" && $cell != $launch} {
      lappend cells $cell
    }
  }
  return [llength [lsort -unique $cells]]
}

proc report_stage_timing {file count} {
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set out [open $file w]
  puts $out [format "setup WNS %.1f ps  TNS %.1f ps" [expr {min(0, $wns)}] $tns]
  puts $out [format "%-9s %-5s %-60s %s" slack depth startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
    puts $out [format "%-9.1f %-5d %-60s %s" [get_property $path_end slack] [path_depth $path_end] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  close $out
  puts [format "timing: setup WNS %.1f ps, TNS %.1f ps" [expr {min(0, $wns)}] $tns]
}
