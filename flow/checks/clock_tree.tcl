# Clock arrival at the registers of the top and of each partition, flat, at one corner
source flow/checks/flat_design.tcl

# Earliest and latest arrival over a list of pins, and the mean of each pin's midpoint, in ps
proc spread {pins} {
  set early ""
  set late ""
  set sum 0.0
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
    set sum [expr {$sum + ($min + $max) / 2.0}]
  }
  return [list $early $late [expr {$sum / [llength $pins]}]]
}

proc report_group {clock group pins} {
  if {[llength $pins] == 0} {
    error "clock_tree: no clock pins for $group on $clock"
  }
  lassign [spread $pins] early late mean
  puts [format "CLOCK clock=%s group=%s pins=%d early=%.1f late=%.1f mean=%.1f" $clock $group [llength $pins] $early $late $mean]
}

# Top registers at the partition ports: those that a partition input's cells reach back to, and
# those that a partition output's cells reach
set port_cells [dict create]
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    set name [get_full_name $pin]
    if {$name == "$partition/clk"} {
      continue
    }
    set direction [get_property $pin direction]
    foreach leaf [get_pins -quiet -of_objects [get_nets $name]] {
      if {[get_property $leaf is_hierarchical] || [string first $partition/ [get_full_name $leaf]] != 0} {
        continue
      }
      if {$direction == "input" && [get_property $leaf direction] == "input"} {
        set found [get_fanin -to $leaf -flat -startpoints_only -only_cells]
      } elseif {$direction == "output" && [get_property $leaf direction] == "output"} {
        set found [get_fanout -from $leaf -flat -endpoints_only -only_cells]
      } else {
        continue
      }
      foreach cell $found {
        dict set port_cells [get_full_name $cell] 1
      }
    }
  }
}

# Counter register-file clock pins
set macro_pins {}
foreach cell [get_cells -quiet * -filter "ref_name == fakeregfile_64x64"] {
  foreach pin [get_pins -quiet [get_full_name $cell]/*clk] {
    lappend macro_pins $pin
  }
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
  if {$clock_name == "clk"} {
    set ports {}
    foreach pin $top_pins {
      if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
        lappend ports $pin
      }
    }
    report_group $clock_name ports $ports
    report_group $clock_name macros $macro_pins
  }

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
