# Spare cell clusters on a staggered grid over the level's logic, shared by both levels

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]

foreach inst [$block getInsts] {
  if {[string match $prefix* [$inst getName]]} {
    flow_fail "instance [$inst getName] already carries the spare prefix $prefix"
  }
}

# Cluster contents
set cluster {}
foreach item [split $::env(SPARE_CLUSTER) /] {
  lassign [split $item :] name count
  set master [$db findMaster $name]
  if {$master == "NULL" || ![string is integer -strict $count] || $count < 1} {
    flow_fail "spare cluster entry $item names no master of the kit or no count"
  }
  for {set n 0} {$n < $count} {incr n} {
    lappend cluster $master
  }
}
lassign [split $::env(SPARE_TIES) :] tie_low_name tie_high_name
set tie_low_master [$db findMaster $tie_low_name]
set tie_high_master [$db findMaster $tie_high_name]
if {$tie_low_master == "NULL" || $tie_high_master == "NULL"} {
  flow_fail "spare tie cells $::env(SPARE_TIES) not in the kit"
}

# Rows of a cluster, the widest cells first into the lightest row, then left to right in the
# order of the settings
set members [concat $cluster [list $tie_low_master $tie_high_master]]
set order [lsort -integer -decreasing -command {apply {{a b} {
  expr {[[lindex $::members $a] getWidth] - [[lindex $::members $b] getWidth]}
}}} [lsearch -all $members *]]
set stack $::env(SPARE_ROWS)
set runs [lrepeat $stack {}]
set run_widths [lrepeat $stack 0]
foreach index $order {
  set lightest [lsearch -exact $run_widths [tcl::mathfunc::min {*}$run_widths]]
  lset runs $lightest [concat [lindex $runs $lightest] $index]
  lset run_widths $lightest [expr {[lindex $run_widths $lightest] + [[lindex $members $index] getWidth]}]
}
for {set tier 0} {$tier < $stack} {incr tier} {
  lset runs $tier [lsort -integer [lindex $runs $tier]]
}

# Logic cells as global placement left them
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] != "PLACED"} {
    return 0
  }
  return [expr {![regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]]}]
}

# Free spans of each row, with taps, macros and blocks taken out
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] $row]
}
set rows [lsort -integer -index 0 $rows]
set rows_at [dict create]
foreach item $rows {
  dict lappend rows_at [lindex $item 0] $item
}
set row_height [[[lindex [lindex $rows 0] 3] getSite] getHeight]
set first_row_y [lindex [lindex $rows 0] 0]
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  foreach item $rows {
    lassign $item y
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Logic cells on the rows, as global placement left them. A cell over a block or its halo will be
# legalized to the block's edge, so it has no place of its own yet.
proc on_row {x y} {
  global rows_at row_height first_row_y
  set row_y [expr {$first_row_y + (($y - $first_row_y) / $row_height) * $row_height}]
  if {![dict exists $rows_at $row_y]} {
    return 0
  }
  foreach item [dict get $rows_at $row_y] {
    if {$x >= [lindex $item 1] && $x < [lindex $item 2]} {
      return 1
    }
  }
  return 0
}

set logic {}
set off_rows 0
foreach inst [$block getInsts] {
  if {[is_logic $inst]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[on_row $x $y]} {
      lappend logic $x $y
    } else {
      incr off_rows
    }
  }
}
if {[llength $logic] == 0} {
  flow_fail "no placed logic cell to cover with spares"
}
puts "spares: [expr {[llength $logic] / 2}] logic cells on the rows, $off_rows over blocks and halos left out"

# Spots along every row as well, where the whole core is logic and cells still arrive after this
# stage (clock buffers beside the register-file pins)
if {$::env(SPARE_COVER) == "rows"} {
  set step [expr {$pitch / 4}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
      lappend logic $x $y
    }
    lappend logic [$box xMax] $y
  }
} elseif {$::env(SPARE_COVER) != "logic"} {
  flow_fail "SPARE_COVER is $::env(SPARE_COVER), not rows or logic"
}

# Staggered grid
# Lines of points run east to west one pitch apart, with points two pitches apart along a line and
# every other line shifted by one pitch. Every spot then lies within one pitch (Manhattan) of a
# point. A point is kept when it is the nearest point of a logic cell or, with rows covered, of a
# row spot.
set core [$block getCoreArea]
set x_origin [expr {[$core xMin] + $pitch / 2}]
set y_origin [expr {[$core yMin] + $pitch / 2}]
set points [dict create]
foreach {x y} $logic {
  set line [expr {int(floor(double($y - $y_origin) / $pitch))}]
  set best ""
  foreach k [list $line [expr {$line + 1}]] {
    set shift [expr {($k % 2) * $pitch}]
    set m [expr {int(floor(double($x - $x_origin - $shift) / (2 * $pitch)))}]
    foreach j [list $m [expr {$m + 1}]] {
      set px [expr {$x_origin + $shift + 2 * $j * $pitch}]
      set py [expr {$y_origin + $k * $pitch}]
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best == "" || $distance < $best_distance} {
        set best [list $k $j $px $py]
        set best_distance $distance
      }
    }
  }
  dict set points [lrange $best 0 1] [lrange $best 2 3]
}

# Positions where a cell run of the given width fits in the row span, as intervals of its left edge
proc fits {item width} {
  global taken
  lassign $item y left right
  set spans {}
  if {[dict exists $taken $y]} {
    set spans [lsort -integer -index 0 [dict get $taken $y]]
  }
  set windows {}
  set start $left
  foreach span $spans {
    lassign $span x0 x1
    if {$x1 <= $start || $x0 >= $right} {
      continue
    }
    if {$x0 - $start >= $width} {
      lappend windows [list $start [expr {$x0 - $width}]]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$right - $start >= $width} {
    lappend windows [list $start [expr {$right - $width}]]
  }
  return $windows
}

# Left-edge intervals where a run fits in every one of the rows from y upward
proc stack_windows {y count width} {
  global rows_at row_height
  set windows {{-1e18 1e18}}
  for {set tier 0} {$tier < $count} {incr tier} {
    set tier_y [expr {$y + $tier * $row_height}]
    if {![dict exists $rows_at $tier_y]} {
      return {}
    }
    set free {}
    foreach item [dict get $rows_at $tier_y] {
      set free [concat $free [fits $item $width]]
    }
    set next {}
    foreach a $windows {
      foreach b $free {
        set low [expr {max([lindex $a 0], [lindex $b 0])}]
        set high [expr {min([lindex $a 1], [lindex $b 1])}]
        if {$low <= $high} {
          lappend next [list $low $high]
        }
      }
    }
    set windows $next
  }
  return $windows
}

# Nearest site-aligned left edge to x inside the windows, or an empty string
proc nearest_left {windows x origin site} {
  set best ""
  foreach window $windows {
    set low [expr {$origin + int(ceil(double([lindex $window 0] - $origin) / $site)) * $site}]
    set high [expr {$origin + int(floor(double([lindex $window 1] - $origin) / $site)) * $site}]
    if {$low > $high} {
      continue
    }
    set want [expr {$origin + round(double($x - $origin) / $site) * $site}]
    set here [expr {min(max($want, $low), $high)}]
    if {$best == "" || abs($here - $x) < abs($best - $x)} {
      set best $here
    }
  }
  return $best
}

# The row segment at y that holds x
proc row_of {y x} {
  global rows_at
  foreach item [dict get $rows_at $y] {
    lassign $item row_y left right row
    if {$x >= $left && $x < $right} {
      return $row
    }
  }
  flow_fail "no row at [expr {$y}] holds [expr {$x}]"
}

proc place_run {row indices x prefix_name} {
  global members block
  foreach index $indices {
    set inst [$block findInst $prefix_name$index]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    incr x [[lindex $members $index] getWidth]
  }
}

# Clusters
set width [tcl::mathfunc::max {*}$run_widths]
set half_stack [expr {$stack * $row_height / 2}]
set row_ys [lsort -integer [dict keys $rows_at]]
set site [[[lindex [lindex $rows 0] 3] getSite] getWidth]
set origin [lindex [[lindex [lindex $rows 0] 3] getOrigin] 0]

# The stack of rows and left edge nearest a point, centre to centre, as {y x cost}
proc find_spot {px py} {
  global core row_ys half_stack stack width origin site
  set px [expr {min(max($px, [$core xMin]), [$core xMax])}]
  set py [expr {min(max($py, [$core yMin]), [$core yMax])}]
  set best ""
  foreach y $row_ys {
    set vertical [expr {abs($y + $half_stack - $py)}]
    if {$best != "" && $vertical >= [lindex $best 2]} {
      continue
    }
    set x [nearest_left [stack_windows $y $stack $width] [expr {$px - $width / 2}] $origin $site]
    if {$x == ""} {
      continue
    }
    set cost [expr {$vertical + abs($x + $width / 2 - $px)}]
    if {$best == "" || $cost < [lindex $best 2]} {
      set best [list $y $x $cost]
    }
  }
  if {$best == ""} {
    flow_fail "no room for a spare cluster near [expr {$px / $::dbu}] [expr {$py / $::dbu}] um"
  }
  return $best
}

# Cells, tie net and placement of one cluster at a left edge and lower row
proc add_cluster {index y x} {
  global block members cluster stack row_height runs width taken prefix
  set name $prefix${index}_
  set count [llength $cluster]
  foreach member [lsearch -all $members *] {
    odb::dbInst_create $block [lindex $members $member] $name$member
  }
  for {set tier 0} {$tier < $stack} {incr tier} {
    set tier_y [expr {$y + $tier * $row_height}]
    place_run [row_of $tier_y $x] [lindex $runs $tier] $x $name
    dict lappend taken $tier_y [list $x [expr {$x + $width}]]
  }

  set low [odb::dbNet_create $block ${name}low]
  [[$block findInst $name$count] findITerm L] connect $low
  for {set member 0} {$member < $count} {incr member} {
    foreach iterm [[$block findInst $name$member] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
  }
  $low setDoNotTouch 1
  foreach member [lsearch -all $members *] {
    [$block findInst $name$member] setDoNotTouch 1
  }
}

set cluster_index 0
set moved_max 0
set merged 0
set centers {}
set report [open $out_dir/spares.rpt w]
puts $report "cluster x_um y_um grid_x_um grid_y_um"
foreach key [lsort -dictionary [dict keys $points]] {
  lassign [dict get $points $key] px py
  lassign [find_spot $px $py] y x cost

  # Points inside a macro row can all fall back to one channel, where one cluster serves them.
  set center_x [expr {$x + $width / 2}]
  set center_y [expr {$y + $half_stack}]
  set near 0
  foreach {other_x other_y} $centers {
    if {abs($other_x - $center_x) + abs($other_y - $center_y) < $pitch / 2} {
      set near 1
    }
  }
  if {$near} {
    incr merged
    continue
  }
  lappend centers $center_x $center_y
  set moved_max [expr {max($moved_max, $cost)}]
  add_cluster $cluster_index $y $x
  puts $report [format "%d %.3f %.3f %.3f %.3f" $cluster_index [expr {double($center_x) / $dbu}] \
    [expr {double($center_y) / $dbu}] [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
  incr cluster_index
}
puts "spares: $merged grid points served by a cluster already placed"

# Gaps
# A point over a block moves its cluster to the nearest free rows, which can leave rows at the
# block's edge beyond the reach (13.3 um at the top's spine). A cluster is added at the farthest
# such spot until none is left. The row spots lie a quarter pitch apart, so half of that comes off.
set limit [expr {round($::env(SPARE_REACH) * $dbu) - $pitch / 8}]
set distances {}
foreach {x y} $logic {
  set nearest 1e18
  foreach {center_x center_y} $centers {
    set nearest [expr {min($nearest, abs($x - $center_x) + abs($y - $center_y))}]
  }
  lappend distances $nearest
}
set added 0
while {1} {
  set farthest [tcl::mathfunc::max {*}$distances]
  if {$farthest <= $limit} {
    break
  }
  set target [lsearch -exact $distances $farthest]
  set px [lindex $logic [expr {2 * $target}]]
  set py [lindex $logic [expr {2 * $target + 1}]]
  lassign [find_spot $px $py] y x cost
  set center_x [expr {$x + $width / 2}]
  set center_y [expr {$y + $half_stack}]
  if {abs($px - $center_x) + abs($py - $center_y) >= $farthest} {
    flow_fail [format "no room for a spare cluster nearer than %.2f um to %.3f %.3f um" \
      [expr {double($farthest) / $dbu}] [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
  }
  add_cluster $cluster_index $y $x
  lappend centers $center_x $center_y
  puts $report [format "%d %.3f %.3f %.3f %.3f" $cluster_index [expr {double($center_x) / $dbu}] \
    [expr {double($center_y) / $dbu}] [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
  set index 0
  foreach {x y} $logic {
    lset distances $index [expr {min([lindex $distances $index], abs($x - $center_x) + abs($y - $center_y))}]
    incr index
  }
  incr cluster_index
  incr added
}
close $report
puts [format "spares: %d clusters added where rows or cells lay more than %.3f um from every cluster" $added \
  [expr {double($limit) / $dbu}]]
puts [format "spares: %d clusters of %d cells and two ties in %d rows, %d cells, each grid point's within %.2f um of it" \
  $cluster_index [llength $cluster] $stack [expr {$cluster_index * [llength $members]}] [expr {double($moved_max) / $dbu}]]

# Scan record
# The spare flops stay outside every chain, since their clock pins are tied low.
set unchained [open $out_dir/unchained.txt w]
puts $unchained "# flop reason"
foreach inst [$block getInsts] {
  if {[string match $prefix* [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    puts $unchained "[$inst getName] spare flop, clock pin tied low until a metal fix takes it into use"
  }
}
close $unchained
