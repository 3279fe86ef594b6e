# M7 supply pairs of the top, placed from where the partitions stand

# A VDD and VSS pair must straddle each partition's centre line, where the IR analysis draws the
# partition's current from its M6 pins. M7_PAIRS pair pitches span the two columns' centre lines,
# so the pitch and offset follow the partitions' width and channel. Offsets count to a strap's
# centre line from the core's edge. Returns the pitch and offset in database units.
proc m7_strap_grid {block} {
  set centres {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == $::env(PART_MASTER)} {
      set box [$inst getBBox]
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set centres [lsort -integer -unique $centres]
  if {[llength $centres] != 2} {
    flow_fail "expected two columns of partitions, found centre lines at $centres"
  }

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set track [[[ord::get_db_tech] findLayer M7] getPitch]
  set span [expr {[lindex $centres 1] - [lindex $centres 0]}]
  set pairs $::env(M7_PAIRS)
  if {$span % ($pairs * $track) != 0} {
    flow_fail "the partitions' centre lines lie [expr {double($span) / $dbu}] um apart, not $pairs pair pitches of whole M7 tracks"
  }
  set pitch [expr {$span / $pairs}]
  set pair [expr {round(($::env(M7_WIDTH) + $::env(M7_SPACING)) * $dbu)}]
  set core_x [[$block getCoreArea] xMin]
  set offset [expr {([lindex $centres 0] - $pair / 2 - $core_x) % $pitch}]
  return [list $pitch $offset]
}

# Widest channel of at most limit, in steps of step, that puts the centre lines a whole number of
# M7_PAIRS pitches of whole M7 tracks apart
proc m7_channel {part_width limit step} {
  set span_step [expr {$::env(M7_PAIRS) * [[[ord::get_db_tech] findLayer M7] getPitch]}]
  for {set channel [expr {$limit / $step * $step}]} {$channel > $limit / 2} {incr channel -$step} {
    if {($part_width + $channel) % $span_step == 0} {
      return $channel
    }
  }
  flow_fail "no channel of at most [expr {double($limit) / [[ord::get_db_tech] getDbUnitsPerMicron]}] um puts the M7 pairs on both partitions' centre lines"
}
