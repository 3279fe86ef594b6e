# Clock insertion delay at the partitions, the counter macros and the top's registers

# The partition's own tree from its view: the min and max clock tree path arcs on clk, each at the
# table's point for a 40 ps edge, near what the top's tree gives the pin
proc view_insertion {lib} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set found {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $kind]
    if {![regexp $pattern $text -> template values]} {
      flow_fail "no ${kind}_clock_tree_path arc in $lib"
    }
    set values [split $values ,]
    if {$template == "scalar"} {
      lappend found [lindex $values 0]
      continue
    }
    set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template]
    if {![regexp $pattern $text -> index]} {
      flow_fail "no index of $template in $lib"
    }
    set position [lsearch -real [split $index ,] 40]
    if {$position < 0} {
      flow_fail "no 40 ps point in the clock tree path table of $lib"
    }
    lappend found [lindex $values $position]
  }
  return $found
}

# Rising-edge clock arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc spread {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $values 0] $mean [lindex $values end]]
}

proc is_gate {cell} {
  return [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]
}

proc partition_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $::env(PART_MASTER)} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] == $::env(PART_MASTER)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [string match *clk [[$iterm getMTerm] getName]]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# Clock pins of the top's flops, or with boundary set, of those that a partition port reaches
proc top_registers {{boundary 0}} {
  set wanted [dict create]
  if {$boundary} {
    foreach name [partition_names] {
      set starts [get_fanin -to [get_pins -quiet $name/* -filter "direction == input"] -startpoints_only]
      set ends [get_fanout -from [get_pins -quiet $name/* -filter "direction == output"] -endpoints_only]
      foreach pin [concat $starts $ends] {
        if {![get_property $pin is_port]} {
          dict set wanted [get_full_name [get_cells -of_objects $pin]] 1
        }
      }
    }
  }
  set registers {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [is_gate $cell]} {
      continue
    }
    if {!$boundary || [dict exists $wanted [get_full_name $cell]]} {
      lappend registers $pin
    }
  }
  return $registers
}

proc mean_arrival {pins corner} {
  set times {}
  foreach pin $pins {
    set at [clock_arrival $pin $corner]
    if {$at != ""} {
      lappend times $at
    }
  }
  return [lindex [spread $times] 1]
}

proc report_insertion {file corners} {
  set registers [top_registers]
  set boundary_registers [top_registers 1]
  set macro_pins [macro_clock_pins]

  set out [open $file w]
  puts $out [format "%-6s %-44s %8s %8s %8s" corner sinks min mean max]
  foreach corner $corners {
    lassign [view_insertion $::env(PART_VIEW_DIR)/$::env(PART_MASTER)_$corner.lib] inside_min inside_max
    foreach name [partition_names] {
      set at [clock_arrival [get_pins $name/clk] $corner]
      puts $out [format "%-6s %-44s %8.1f %8s %8.1f" $corner [format "%s registers (pin %.1f + view)" $name $at] \
        [expr {$at + $inside_min}] "" [expr {$at + $inside_max}]]
    }
    foreach {label pins} [list "top registers ([llength $registers])" $registers \
        "top registers at partition ports ([llength $boundary_registers])" $boundary_registers \
        "counter macro clock pins ([llength $macro_pins])" $macro_pins] {
      set times {}
      foreach pin $pins {
        set at [clock_arrival $pin $corner]
        if {$at != ""} {
          lappend times $at
        }
      }
      if {[llength $times] > 0} {
        puts $out [format "%-6s %-44s %8.1f %8.1f %8.1f" $corner $label {*}[spread $times]]
      }
    }
  }
  close $out
  puts [exec cat $file]
}
