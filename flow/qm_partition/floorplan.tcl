# Partition floorplan: outline from the netlist, link RAM macros on the north edge, pins on the south edge
source flow/common/checks.tcl
source flow/common/libraries.tcl

read_verilog $::env(INPUT)
link_design $level
source flow/common/timing.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

proc lcm {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    set t [expr {$x % $y}]
    set x $y
    set y $t
  }
  return [expr {$a / $x * $b}]
}

# Areas from the netlist
set macro_master $::env(MACRO_MASTER)
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    if {[$master getName] != $macro_master} {
      flow_fail "unexpected block [$master getName]"
    }
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 8} {
  flow_fail "expected 8 $macro_master, found [llength $macros]"
}

# Outline
# The die height steps by two rows and the M4 pitch, and the width by the site and the M3 and M5
# pitches, so that the block and its mirrored copy both sit on the rows and tracks of the top.
set site_master NULL
foreach lib [[ord::get_db] getLibs] {
  if {$site_master == "NULL"} {
    set site_master [$lib findSite $site]
  }
}
set row_height [$site_master getHeight]
set site_width [$site_master getWidth]
set height_step [lcm [expr {2 * $row_height}] [[$tech findLayer M4] getPitch]]
set width_step [lcm [lcm $site_width [[$tech findLayer M3] getPitch]] [[$tech findLayer M5] getPitch]]
set margin [expr {4 * [to_um $row_height]}]

set utilization $::env(CORE_UTILIZATION)
set core_area [expr {$cell_area / $utilization + $macro_area}]
set core_height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set height_um [to_um $height_step]
set die_height [expr {round(($core_height + 2 * $margin) / $height_um) * $height_um}]
set core_height [expr {$die_height - 2 * $margin}]
set width_um [to_um $width_step]
set die_width [expr {round(($core_area / $core_height + 2 * $margin) / $width_um) * $width_um}]
set core_width [expr {$die_width - 2 * $margin}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height]
puts [format "floorplan: utilization %.1f%% of the core less the macros" \
  [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(TECH_DIR)/tracks.tcl

# Macros in bank and index order
# The link RAM numbers its macros 4 * bank + macro (u_ram.g_macro[5].u_ram.u_macro is bank 1, macro 1).
proc macro_key {inst} {
  if {![regexp {g_macro\\?\[([0-9]+)\\?\]} [$inst getName] -> number]} {
    flow_fail "no macro number in [$inst getName]"
  }
  return [list [expr {$number / 4}] [expr {$number % 4}]]
}

set keyed {}
foreach inst $macros {
  lappend keyed [list {*}[macro_key $inst] $inst]
}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
set keys [lmap entry $ordered {lrange $entry 0 1}]
if {$keys != {{0 0} {0 1} {0 2} {0 3} {1 0} {1 1} {1 2} {1 3}}} {
  flow_fail "macro indices are $keys, expected banks 0 and 1 with macros 0 to 3"
}

# Four pairs along the north edge, even bank in the west half and odd bank in the east half.
# A pair turns its pin edges (west in R0) to a shared channel: the left macro is mirrored (MY).
set core [$block getCoreArea]
set core_left [to_um [$core xMin]]
set core_top [to_um [$core yMax]]
set macro_width [to_um [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [to_um [[[lindex $macros 0] getMaster] getHeight]]
set channel $::env(MACRO_CHANNEL)
set slot [expr {$core_width / 4.0}]
set site_um [to_um $site_width]

proc on_site {x} {
  global core_left site_um
  return [expr {$core_left + round(($x - $core_left) / $site_um) * $site_um}]
}

if {$slot < 2 * $macro_width + $channel + 2 * $::env(MACRO_HALO)} {
  flow_fail "core of $core_width um is too narrow for four macro pairs"
}

# The macro pins sit on the M4 tracks when the macro origin is on the M4 pitch.
set m4_pitch [to_um [[$tech findLayer M4] getPitch]]
set y [expr {floor(($core_top - $macro_height) / $m4_pitch) * $m4_pitch}]

# The pins are 24 nm squares on the pin edge. Where an M3 or M5 track crosses them the router
# reaches them with a via whose M4 enclosure reaches into the macro and breaks spacing to its M4
# rails, so each macro steps out by whole sites until its pin strip lies between the tracks of both.
set pin_left $macro_width
set pin_right 0.0
foreach mterm [[[lindex $macros 0] getMaster] getMTerms] {
  if {[$mterm getSigType] != "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_left [expr {min($pin_left, [to_um [$box xMin]])}]
      set pin_right [expr {max($pin_right, [to_um [$box xMax]])}]
    }
  }
}
set vertical_tracks {}
foreach layer {M3 M5} {
  lappend vertical_tracks {*}[lmap x [[$block findTrackGrid [$tech findLayer $layer]] getGridX] {to_um $x}]
}

proc clear_of_tracks {x orientation step} {
  global macro_width pin_left pin_right vertical_tracks site_um
  for {set tries 0} {$tries < 16} {incr tries} {
    if {$orientation == "MY"} {
      set low [expr {$x + $macro_width - $pin_right}]
      set high [expr {$x + $macro_width - $pin_left}]
    } else {
      set low [expr {$x + $pin_left}]
      set high [expr {$x + $pin_right}]
    }
    set crossed 0
    foreach track $vertical_tracks {
      if {$track > $low - 0.001 && $track < $high + 0.001} {
        set crossed 1
        break
      }
    }
    if {!$crossed} {
      return $x
    }
    set x [expr {$x + $step * $site_um}]
  }
  flow_fail "no site within sixteen of $x keeps the macro pins off the M3 and M5 tracks"
}

foreach pair {0 1 2 3} {
  set center [expr {$core_left + ($pair + 0.5) * $slot}]
  set left [lindex $ordered [expr {2 * $pair}] 2]
  set right [lindex $ordered [expr {2 * $pair + 1}] 2]
  place_macro -macro_name [$left getName] -orientation MY \
    -location [list [clear_of_tracks [on_site [expr {$center - $channel / 2.0 - $macro_width}]] MY -1] $y]
  place_macro -macro_name [$right getName] -orientation R0 \
    -location [list [clear_of_tracks [on_site [expr {$center + $channel / 2.0}]] R0 1] $y]
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}
check_macros

# Rows clear of the macros, and a soft blockage in each pin channel so that global placement leaves
# the channel to the macro wiring, while legalization may still use it.
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width [expr {2 * $halo}]
foreach pair {0 1 2 3} {
  set left_box [[lindex $ordered [expr {2 * $pair}] 2] getBBox]
  set right_box [[lindex $ordered [expr {2 * $pair + 1}] 2] getBBox]
  create_blockage -soft -region [list \
    [to_um [$left_box xMax]] [expr {[to_um [$left_box yMin]] - $halo}] \
    [to_um [$right_box xMin]] [to_um [$right_box yMax]]]
}

# Signal pins on the south edge, in the order the spine needs them
# West block from the west corner, east block ending at the east corner, the rest centred.
set west_groups {enq_* rsp_*}
set middle_groups {free_* flush_* rst_n clk cfg_* idle scan_*}
set east_groups {deq_* ret_*}
set all_groups [concat $west_groups $middle_groups $east_groups]

proc pin_order {names} {
  return [lsort -command compare_pins $names]
}

proc compare_pins {a b} {
  regexp {^([^\[]*)(\[([0-9]+)\])?$} $a -> base_a - index_a
  regexp {^([^\[]*)(\[([0-9]+)\])?$} $b -> base_b - index_b
  if {$base_a != $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {($index_a == "" ? -1 : $index_a) - ($index_b == "" ? -1 : $index_b)}]
}

set grouped [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} {
    continue
  }
  set name [$bterm getName]
  set found ""
  foreach group $all_groups {
    if {[string match $group $name]} {
      set found $group
      break
    }
  }
  if {$found == ""} {
    flow_fail "pin $name belongs to no pin group"
  }
  dict lappend grouped $found $name
}

set pin_layer [$tech findLayer $::env(PIN_LAYER)]
set tracks [[$block findTrackGrid $pin_layer] getGridX]
set step $::env(PIN_TRACK_STEP)
set gap [expr {int(ceil($::env(PIN_GROUP_GAP) * $dbu / [$pin_layer getPitch]))}]
set corner_tracks [expr {int(ceil(($margin + $halo) * $dbu / [$pin_layer getPitch]))}]
set pin_width [to_um [$pin_layer getWidth]]
set pin_length [expr {4 * [to_um [$pin_layer getPitch]]}]

proc block_tracks {groups} {
  global grouped step gap
  set count 0
  foreach group $groups {
    if {[dict exists $grouped $group]} {
      incr count [expr {[llength [dict get $grouped $group]] * $step + $gap}]
    }
  }
  return [expr {$count - $gap}]
}

proc place_group_pins {groups first} {
  global grouped step gap tracks pin_width pin_length
  set index $first
  foreach group $groups {
    if {![dict exists $grouped $group]} {
      continue
    }
    foreach name [pin_order [dict get $grouped $group]] {
      set x [to_um [lindex $tracks $index]]
      place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $x [expr {$pin_length / 2}]] \
        -pin_size [list $pin_width $pin_length] -force_to_die_boundary -placed_status
      incr index $step
    }
    incr index [expr {$gap - $step}]
  }
  return $index
}

set west_end [place_group_pins $west_groups $corner_tracks]
set middle_first [expr {[llength $tracks] / 2 - [block_tracks $middle_groups] / 2}]
set middle_end [place_group_pins $middle_groups $middle_first]
set east_first [expr {[llength $tracks] - $corner_tracks - [block_tracks $east_groups]}]
if {$west_end > $middle_first || $middle_end > $east_first} {
  flow_fail "south edge holds too few tracks for the pins"
}
place_group_pins $east_groups $east_first

# Scan twins
source flow/qm_partition/scan_swap.tcl

write_db $out_dir/$level.odb
write_def $out_dir/$level.def
