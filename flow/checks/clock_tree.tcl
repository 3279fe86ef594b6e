# Clock arrival at the registers of the top and of each partition, flat, at one corner
source flow/checks/flat_design.tcl

# Earliest and latest arrival over a list of pins, in ps
proc spread {pins} {
  set early ""
  set late ""
  foreach pin $pins {
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {![string is double -strict $min] || ![string is double -strict $max]} {
      error "clock_tree: no clock arrival at [get_full_name $pin]"
    }
    if {$early == "" || $min < $early} {
      set early $min
    }
    if {$late == "" || $max > $late} {
      set late $max
    }
  }
  return [list $early $late]
}

proc report_group {clock group pins} {
  if {[llength $pins] == 0} {
    error "clock_tree: no clock pins for $group on $clock"
  }
  lassign [spread $pins] early late
  puts [format "CLOCK clock=%s group=%s pins=%d early=%.1f late=%.1f" $clock $group [llength $pins] $early $late]
}

foreach clock_name {clk cfg_clk} {
  set clock [get_clocks $clock_name]
  set top_pins {}
  set part_pins [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set owner [lindex [split $name /] 0]
    if {$owner in $partitions && [string first / $name] > 0} {
      dict lappend part_pins $owner $pin
    } else {
      lappend top_pins $pin
    }
  }
  report_group $clock_name top $top_pins

  # At a partition, the clock pin's arrival is taken at the first cells that its clock net reaches.
  dict for {partition pins} $part_pins {
    set entry {}
    foreach pin [get_pins -quiet -of_objects [get_nets $partition/clk] -filter "direction == input"] {
      if {![get_property $pin is_hierarchical]} {
        lappend entry $pin
      }
    }
    report_group $clock_name $partition/clk $entry
    report_group $clock_name $partition $pins
  }
}
