# Checks that stop the flow

proc flow_fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# Every name in the constraints must match an object.
proc check_sdc_log {log} {
  set misses {}
  foreach line [split $log "\n"] {
    if {[regexp {not found|does nothing|matches nothing|is empty} $line]} {
      lappend misses $line
    }
  }
  if {[llength $misses] > 0} {
    puts [join $misses "\n"]
    flow_fail "[llength $misses] constraints match nothing"
  }
}

proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  if {![regexp {There (is|are) ([0-9]+) unconstrained endpoint} $text -> verb count]} {
    return
  }

  # check_setup also lists a synchronizer's first stage that only set_max_delay from an
  # asynchronous input bounds. Such an endpoint has a timed path with a slack, so only the
  # endpoints without one fail.
  set listed 0
  set open {}
  foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name == ""} {
      continue
    }
    incr listed
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $name]
    }
    if {[llength $pins] == 0} {
      lappend open $name
      continue
    }
    sta::redirect_string_begin
    report_checks -to $pins -format end
    set paths [sta::redirect_string_end]
    if {![regexp {\((MET|VIOLATED)\)} $paths]} {
      lappend open $name
    }
  }
  if {$listed != $count || [llength $open] > 0} {
    puts $text
    flow_fail "[expr {max([llength $open], $count - $listed)}] unconstrained endpoints"
  }
}

# Macros inside the core, on the placement grid, apart from each other, and fixed
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_origin_x [lindex [$row getOrigin] 0]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      flow_fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      flow_fail "macro $name is off the manufacturing grid"
    }
    if {([$box xMin] - $row_origin_x) % $site_width != 0} {
      flow_fail "macro $name is off the site grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        flow_fail "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "macro check: [expr {[llength $boxes] / 2}] macros legal"
}

# Every supply pin on a supply net of its kind, and each supply net in one piece.
# Before legalization the cells stand off the rails, so only their connections are checked.
proc check_supplies {{legal 1}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type != "POWER" && $type != "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != $type} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    flow_fail "$open supply pins unconnected"
  }
  foreach net [expr {$legal ? [$block getNets] : {}}] {
    if {[$net isSpecial] && ([$net getSigType] == "POWER" || [$net getSigType] == "GROUND")} {
      if {[catch {check_power_grid -net [$net getName]} message]} {
        flow_fail "supply net [$net getName]: $message"
      }
    }
  }
  puts "supply check: every supply pin connected"
}
