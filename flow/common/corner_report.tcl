# Setup and hold of each loaded corner, and the clock tree figures

proc report_corner_timing {file corners} {
  set out [open $file w]
  foreach corner $corners {
    set line [format "%-5s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %8.1f ps" $corner \
      [expr {min(0, [worst_slack -max -corner $corner])}] [total_negative_slack -max -corner $corner] \
      [expr {min(0, [worst_slack -min -corner $corner])}] [total_negative_slack -min -corner $corner]]
    puts $out $line
    puts "timing: $line"
  }
  close $out
}
