# Threshold swap toward RVT on a timed, extracted design, shared by both levels

set setup_margin $::env(SETUP_MARGIN)
set hold_margin $::env(HOLD_MARGIN)

# The swap spends slack that the clock tree stage saw, and the flow's post-CTS slack must lie within
# 30 ps of sign-off's, so the setup margin stays within CORRELATION_ROOM of the tree stage's worst path.
set handle [open $::env(CTS_REPORT)]
set text [read $handle]
close $handle
if {![regexp {slack\s+depth[^\n]*\n\s*(-?[0-9.]+)\s} $text -> post_cts]} {
  flow_fail "no worst path in $::env(CTS_REPORT)"
}
set setup_margin [expr {max($setup_margin, $post_cts - $::env(CORRELATION_ROOM))}]
puts [format "vt: setup margin %.1f ps (post-CTS worst path %.1f ps)" $setup_margin $post_cts]
set batch_size $::env(VT_BATCH)
set next_vt {SL L L R}
set vt_names {R RVT L LVT SL SLVT}

# Mean leakage of each cell over its Liberty states, VDD side only
proc liberty_leakage {files} {
  set leakage [dict create]
  foreach file $files {
    if {![string match *asap7sc7p5t_* [file tail $file]]} {
      continue
    }
    set handle [open $file]
    if {[string match *.gz $file]} {
      zlib push gunzip $handle
    }
    set text [read $handle]
    close $handle
    set starts {}
    foreach {all name} [regexp -all -inline -indices {\n  cell \(([^)]+)\)} $text] {
      lappend starts [lindex $all 0] [string range $text {*}$name]
    }
    set values [regexp -all -inline -indices \
      {leakage_power \(\) \{\s*value : ([-0-9.eE+]+);\s*when : "[^"]*";\s*related_pg_pin : VDD;} $text]
    set index -2
    set cell ""
    set sums [dict create]
    foreach {all value} $values {
      while {$index + 2 < [llength $starts] && [lindex $starts [expr {$index + 2}]] < [lindex $all 0]} {
        incr index 2
        set cell [lindex $starts [expr {$index + 1}]]
      }
      dict lappend sums $cell [string range $text {*}$value]
    }
    dict for {cell list} $sums {
      dict set leakage $cell [expr {[::tcl::mathop::+ {*}$list] / double([llength $list])}]
    }
  }
  if {[dict size $leakage] == 0} {
    flow_fail "no leakage read from the Liberty files"
  }
  return $leakage
}

# Leakage of the block at one corner from report_power, which needs no activity for it
proc block_leakage {corner} {
  sta::redirect_string_begin
  report_power -corner $corner -digits 6
  set text [sta::redirect_string_end]
  if {![regexp {\nTotal\s+\S+\s+\S+\s+(\S+)} $text -> total]
      || ![regexp {\nMacro\s+\S+\s+\S+\s+(\S+)} $text -> macro]} {
    puts $text
    flow_fail "report_power at $corner gave no leakage"
  }
  return [list [expr {$total * 1e3}] [expr {($total - $macro) * 1e3}]]
}

# Worst setup and hold slack of the paths through a cell, over every loaded corner
proc cell_slacks {inst} {
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $setup} {
      set setup $slack
    }
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $hold} {
      set hold $slack
    }
  }
  return [list $setup $hold]
}

# Same size and the same pin shapes, layer by layer
proc master_shape {master} {
  set shape [list [$master getWidth] [$master getHeight]]
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shape [$mterm getName] [lsort $boxes]
  }
  return $shape
}

proc vt_counts {block} {
  set counts [dict create R 0 L 0 SL 0 fill_R 0 fill_L 0 fill_SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      dict incr counts fill_$vt
    } else {
      dict incr counts $vt
    }
  }
  return $counts
}

proc timing_line {corners} {
  set parts {}
  foreach corner $corners {
    lappend parts [format "%s setup %.1f hold %.1f" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  return [join $parts ", "]
}

set db [ord::get_db]
set block [ord::get_db_block]
set leakage [liberty_leakage $libs(slow)]

# Before
set counts_before [vt_counts $block]
set leakage_before [dict create]
foreach corner {slow typical} {
  dict set leakage_before $corner [block_leakage $corner]
}
set timing_before [timing_line $corners]
puts "vt: before, $timing_before"

# Clock nets keep their cells, since a slower buffer or gate moves every arrival behind it. Fill
# and decap cells stay too, because the kit's Liberty gives them no leakage.
set shapes [dict create]
set start [clock seconds]
set swaps [dict create]
set moves [dict create]
set undone 0
for {set round 1} {$round <= 2} {incr round} {
  set candidates {}
  set clock_cells 0
  set kept_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem vt] || [regexp {^(FILLER|DECAP)} $name]} {
      continue
    }
    # Spare cells keep the threshold that a later metal fix was planned with.
    if {[$inst isDoNotTouch]} {
      incr kept_cells
      continue
    }
    set target $stem[dict get $next_vt $vt]
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$iterm isOutputSignal] && [$net getSigType] == "CLOCK"} {
        set on_clock 1
      }
    }
    if {$on_clock} {
      incr clock_cells
      continue
    }
    if {![dict exists $shapes $name]} {
      set target_master [$db findMaster $target]
      if {$target_master == "NULL"} {
        flow_fail "no master $target for [$inst getName]"
      }
      if {[master_shape $master] != [master_shape $target_master]} {
        flow_fail "$name and $target differ in size or pins"
      }
      dict set shapes $name 1
    }
    if {![dict exists $leakage $name] || ![dict exists $leakage $target]} {
      flow_fail "no Liberty leakage for $name or $target"
    }
    set saving [expr {[dict get $leakage $name] - [dict get $leakage $target]}]
    if {$saving > 0} {
      lappend candidates [list $saving [$inst getName] $name $target]
    }
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  puts "vt: round $round, [llength $candidates] candidates, $clock_cells cells on clock nets and $kept_cells dont_touch cells kept"

  set moved 0
  for {set first 0} {$first < [llength $candidates]} {incr first $batch_size} {
    set batch [lrange $candidates $first [expr {$first + $batch_size - 1}]]

    # Swap the cells of the batch whose paths have room
    set swapped {}
    foreach candidate $batch {
      lassign $candidate saving name from to
      set inst [sta::find_instance $name]
      lassign [cell_slacks $inst] setup hold
      if {$setup >= $setup_margin} {
        lappend swapped [list $inst $name $from $to $hold]
      }
    }
    foreach item $swapped {
      lassign $item inst name from to
      replace_cell $inst $to
    }

    # Undo each swap whose paths fell below a margin
    set kept {}
    set failed {}
    foreach item $swapped {
      lassign $item inst name from to hold_before
      lassign [cell_slacks $inst] setup hold
      if {$setup < $setup_margin || ($hold < $hold_margin && $hold < $hold_before)} {
        lappend failed $item
      } else {
        lappend kept $item
      }
    }
    foreach item $failed {
      lassign $item inst name from
      replace_cell $inst $from
    }
    incr undone [llength $failed]

    # A changed load can move a path that runs beside the cells, so the whole batch goes back if
    # the block falls below a margin
    set worst_setup [worst_slack -max -corner slow]
    set worst_hold [worst_slack -min -corner fast]
    if {$worst_setup < $setup_margin || $worst_hold < $hold_margin} {
      foreach item $kept {
        lassign $item inst name from
        replace_cell $inst $from
      }
      incr undone [llength $kept]
      puts [format "vt: batch at %d undone, setup %.1f ps, hold %.1f ps" $first $worst_setup $worst_hold]
      continue
    }
    foreach item $kept {
      lassign $item inst name from to
      dict set swaps $name $to
      incr moved
      regexp {_(SL|L)$} $from -> vt
      dict incr moves $vt
    }
  }
  puts "vt: round $round, $moved cells moved, [expr {[clock seconds] - $start}] s"
  if {$moved == 0} {
    break
  }
}

# After
set counts_after [vt_counts $block]
set leakage_after [dict create]
foreach corner {slow typical} {
  dict set leakage_after $corner [block_leakage $corner]
}
set timing_after [timing_line $corners]
set report [open $out_dir/vt.rpt w]
foreach vt {SL L} {
  set count [expr {[dict exists $moves $vt] ? [dict get $moves $vt] : 0}]
  puts $report [format "cells moved from %s: %d" [dict get $vt_names $vt] $count]
}
puts $report "swaps undone: $undone"
foreach {label counts} [list before $counts_before after $counts_after] {
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  set shares {}
  foreach vt {R L SL} {
    lappend shares [format "%s %d (%.1f%%)" [dict get $vt_names $vt] [dict get $counts $vt] \
      [expr {100.0 * [dict get $counts $vt] / $total}]]
  }
  puts $report "$label, logic cells: [join $shares {, }]"
  puts $report [format "%s, fill and decap cells: RVT %d, LVT %d, SLVT %d" $label \
    [dict get $counts fill_R] [dict get $counts fill_L] [dict get $counts fill_SL]]
}
foreach corner {slow typical} {
  lassign [dict get $leakage_before $corner] total_before cells_before
  lassign [dict get $leakage_after $corner] total_after cells_after
  puts $report [format "leakage at %s (report_power): %.4f to %.4f mW, standard cells %.4f to %.4f mW (%.1f%% less)" \
    $corner $total_before $total_after $cells_before $cells_after [expr {100.0 * (1 - $cells_after / $cells_before)}]]
}
puts $report "timing before: $timing_before"
puts $report "timing after: $timing_after"
close $report
set handle [open $out_dir/vt.rpt]
foreach line [split [string trim [read $handle]] "\n"] {
  puts "vt: $line"
}
close $handle

# Margin check
set misses {}
if {[worst_slack -max -corner slow] < $setup_margin} {
  lappend misses [format "slow setup %.1f ps is below the %s ps margin" [worst_slack -max -corner slow] $setup_margin]
}
if {[worst_slack -min -corner fast] < $hold_margin} {
  lappend misses [format "fast hold %.1f ps is below the %s ps margin" [worst_slack -min -corner fast] $hold_margin]
}
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    if {[worst_slack -$delay -corner $corner] < 0} {
      lappend misses "$corner $check does not meet"
    }
  }
}
if {[llength $misses] > 0} {
  report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1 > $out_dir/worst_setup.rpt
  report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1 > $out_dir/worst_hold.rpt
  flow_fail [join $misses ", "]
}
puts [format "vt: margin check passed, slow setup at least %.1f ps, fast hold at least %s ps" $setup_margin $hold_margin]

# Database
# The swaps keep every wire, so the database is written from this session. Extraction leaves the
# routing as it was (the DEF before and after it compared equal).
write_db $out_dir/$level.odb
write_verilog $out_dir/$level.v
