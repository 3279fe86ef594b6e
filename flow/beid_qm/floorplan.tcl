# Top floorplan: partitions at the four corners, counters and crossbar in the spine between them
source flow/common/checks.tcl
source flow/beid_qm/libraries.tcl
source flow/beid_qm/straps.tcl

read_verilog $::env(INPUT)
link_design $level

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Geometry is kept in database units and turned into microns only for the commands.
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap_up {value step} {
  return [expr {(($value + $step - 1) / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {($value / $step) * $step}]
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

# Blocks and cell area from the netlist
set part_master [$db findMaster $::env(PART_MASTER)]
set counter_master [$db findMaster $::env(COUNTER_MASTER)]
if {$part_master == "NULL" || $counter_master == "NULL"} {
  flow_fail "no view of $::env(PART_MASTER) or $::env(COUNTER_MASTER)"
}

set partitions [dict create]
set counters [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {$master == $part_master} {
    if {![regexp {u_part([0-9]+)} $name -> index]} {
      flow_fail "no pipe index in $name"
    }
    dict set partitions $index $inst
  } elseif {$master == $counter_master} {
    if {![regexp {\[([0-9]+)\\?\].*u_(enq|drop)_ram} $name -> index kind]} {
      flow_fail "no pipe index or counter kind in $name"
    }
    dict set counters $index $kind $inst
  } elseif {[$master isBlock]} {
    flow_fail "unexpected block [$master getName] ($name)"
  } else {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
if {[lsort [dict keys $partitions]] != {0 1 2 3}} {
  flow_fail "partitions found for pipes [lsort [dict keys $partitions]], expected 0 to 3"
}
foreach index {0 1 2 3} {
  if {![dict exists $counters $index enq] || ![dict exists $counters $index drop]} {
    flow_fail "pipe $index lacks its enqueue or drop counter macro"
  }
}

# Steps and sizes
# Blocks sit on the site grid and on the M3 and M5 tracks in x. The core margin is also a whole
# number of row pairs, so that rows and M4 tracks start together.
set site_master NULL
foreach lib [$db getLibs] {
  if {$site_master == "NULL"} {
    set site_master [$lib findSite $site]
  }
}
set row_height [$site_master getHeight]
set site_width [$site_master getWidth]
set width_step [lcm [lcm $site_width [[$tech findLayer M3] getPitch]] [[$tech findLayer M5] getPitch]]
set height_step [lcm [expr {2 * $row_height}] [[$tech findLayer M4] getPitch]]
set margin [snap_up [dbu $::env(CORE_MARGIN)] [lcm $width_step $height_step]]

set part_width [$part_master getWidth]
set part_height [$part_master getHeight]
set macro_width [$counter_master getWidth]
set macro_height [$counter_master getHeight]
set halo [dbu $::env(MACRO_HALO)]
# The channel also sets the M7 pitch, which must span the partitions' centre lines in whole tracks.
set channel [m7_channel $part_width [snap_down [dbu $::env(CHANNEL_WIDTH)] $width_step] $width_step]

# Spine height
# The spine must hold the top's cells at the planned utilization next to the eight counter
# macros with their halos, and must stand the macros upright with room for a few rows above
# and below them. The larger of the two wins.
set spine_width [expr {2 * $part_width + $channel}]
set footprint [expr {8 * [um [expr {$macro_width + 2 * $halo}]] * [um [expr {$macro_height + 2 * $halo}]]}]
set utilization $::env(SPINE_UTILIZATION)
set spine_by_area [dbu [expr {($cell_area / $utilization + $footprint) / [um $spine_width]}]]
set spine_by_macros [expr {$macro_height + 2 * ($halo + [dbu $::env(MACRO_CLEARANCE)])}]
set spine [snap_up [expr {max($spine_by_area, $spine_by_macros)}] $height_step]

set die_width [expr {2 * $margin + $spine_width}]
set die_height [expr {2 * $margin + 2 * $part_height + $spine}]

puts [format "floorplan: partition %.3f x %.3f um, cells %.1f um2, counter macros %.1f um2 with halos" \
  [um $part_width] [um $part_height] $cell_area $footprint]
puts [format "floorplan: spine %.3f um high (%.3f um by area at %.0f%%, %.3f um by the macros)" \
  [um $spine] [um $spine_by_area] [expr {100 * $utilization}] [um $spine_by_macros]]
puts [format "floorplan: channels %.3f um, die %.3f x %.3f um" [um $channel] [um $die_width] [um $die_height]]

initialize_floorplan -site $site \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $margin] [um $margin] [um [expr {$die_width - $margin}]] [um [expr {$die_height - $margin}]]]
source $::env(TECH_DIR)/tracks.tcl

# Partitions
# Pipes 0 and 1 sit north of the spine with their pin edge (south) facing it. Pipes 2 and 3 are
# mirrored about the x axis, which turns their pin edge north, to the spine.
foreach index {0 1 2 3} {
  set inst [dict get $partitions $index]
  set column [expr {$index % 2}]
  set x [expr {$margin + $column * ($part_width + $channel)}]
  if {$index < 2} {
    set y [expr {$margin + $part_height + $spine}]
    set orient R0
  } else {
    set y $margin
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orient
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] $orient [um $placed_x] [um $placed_y]]
}

set spine_bottom [expr {max([[[dict get $partitions 2] getBBox] yMax], [[[dict get $partitions 3] getBBox] yMax])}]
set spine_top [expr {min([[[dict get $partitions 0] getBBox] yMin], [[[dict get $partitions 1] getBBox] yMin])}]
set channel_left [[[dict get $partitions 0] getBBox] xMax]
set channel_right [[[dict get $partitions 1] getBBox] xMin]
set die_center_x [expr {$die_width / 2}]
set spine_center_y [expr {($spine_bottom + $spine_top) / 2}]

# Counter macros
# Each pipe's enqueue and drop counters stand as a pair in the spine below (or above) their own
# partition, pin edges (west in R0) facing a shared channel. In each column the northern pipe's
# pair is west of the partition's centre line and the southern pipe's pair east of it, so both
# pairs sit close to the flush pins in the middle of their partition's edge.
set macro_channel [snap_up [dbu $::env(MACRO_CHANNEL)] $width_step]
set pair_gap [snap_up [dbu $::env(MACRO_PAIR_GAP)] $width_step]
set pair_width [expr {2 * $macro_width + $macro_channel}]
set macro_y [snap_down [expr {$spine_center_y - $macro_height / 2}] $height_step]
foreach index {0 1 2 3} {
  set column [expr {$index % 2}]
  set column_center [expr {$margin + $column * ($part_width + $channel) + $part_width / 2}]
  set side [expr {$index < 2 ? -1 : 1}]
  set pair_center [expr {$column_center + $side * ($pair_width + $pair_gap) / 2}]
  set left_x [snap_down [expr {$pair_center - $macro_channel / 2 - $macro_width}] $width_step]
  set right_x [snap_up [expr {$left_x + $macro_width + $macro_channel}] $width_step]
  set enq [dict get $counters $index enq]
  set drop [dict get $counters $index drop]
  place_macro -macro_name [$enq getName] -location [list [um $left_x] [um $macro_y]] -orientation MY
  place_macro -macro_name [$drop getName] -location [list [um $right_x] [um $macro_y]] -orientation R0
  $enq setPlacementStatus FIRM
  $drop setPlacementStatus FIRM
}
check_macros

# Rows clear of the blocks
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width [expr {2 * $::env(MACRO_HALO)}]

# Soft blockages
# The channels between the partitions carry the north and south signals to the spine, so global
# placement leaves them to the wires, and repair may still put repeaters there. The same holds
# for each counter pair's pin channel.
set lower_left [[[dict get $partitions 2] getBBox] xMax]
set lower_right [[[dict get $partitions 3] getBBox] xMin]
create_blockage -soft -region [list [um $channel_left] [um $spine_top] [um $channel_right] [um [expr {$die_height - $margin}]]]
create_blockage -soft -region [list [um $lower_left] [um $margin] [um $lower_right] [um $spine_bottom]]
foreach index {0 1 2 3} {
  set left_box [[dict get $counters $index enq] getBBox]
  set right_box [[dict get $counters $index drop] getBBox]
  create_blockage -soft -region [list \
    [um [$left_box xMax]] [um [$left_box yMin]] [um [$right_box xMin]] [um [$right_box yMax]]]
}

# Pins
# West: enqueue and its response, in the spine's height. East: dequeue and returned pointers.
# North, in the channel between the upper partitions: register port, clocks and resets, with
# clk on the channel's centre line above the clock root. North, over the upper partitions on M7:
# the free pointers of pipes 0 and 2 over u_part0 and of pipes 1 and 3 over u_part1, above the
# middle of the partition, where their skid registers feed both partitions of a column.
# South, in the lower channel: scan.

proc bit_of {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name 0]
}

# Orders the pins of several buses by lane (ingress pipe, or egress lane 2p+k), then bus, then bit.
proc lane_order {names lanes} {
  set widths [dict create]
  foreach name $names {
    dict incr widths [lindex [bit_of $name] 0]
  }
  set keyed {}
  foreach name $names {
    lassign [bit_of $name] base bit
    set lane [expr {$bit * $lanes / [dict get $widths $base]}]
    lappend keyed [list $lane $base $bit $name]
  }
  set sorted [lsort -integer -index 2 $keyed]
  set sorted [lsort -index 1 $sorted]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap entry $sorted {lindex $entry 3}]
}

proc bit_order {names} {
  set keyed [lmap name $names {concat [bit_of $name] [list $name]}]
  set sorted [lsort -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $sorted {lindex $entry 2}]
}

set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] != "POWER" && [$bterm getSigType] != "GROUND"} {
    lappend signal_pins [$bterm getName]
  }
}
set placed_pins {}

proc pins_matching {patterns} {
  set names {}
  foreach name $::signal_pins {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Tracks of a layer between two coordinates, every step-th one, clear of the given intervals
proc free_tracks {layer low high step blocked} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  set coordinates [expr {[[$::tech findLayer $layer] getDirection] == "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  set free {}
  foreach c $coordinates {
    if {$c < $low || $c > $high} {
      continue
    }
    set clear 1
    foreach {from to} $blocked {
      if {$c >= $from && $c <= $to} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $c
    }
  }
  set taken {}
  for {set i 0} {$i < [llength $free]} {incr i $step} {
    lappend taken [lindex $free $i]
  }
  return $taken
}

# Consecutive tracks for count pins whose middle lies nearest to center
proc centred {tracks count center} {
  set best 0
  for {set i 0} {$i < [llength $tracks]} {incr i} {
    if {abs([lindex $tracks $i] - $center) < abs([lindex $tracks $best] - $center)} {
      set best $i
    }
  }
  set first [expr {$best - $count / 2}]
  if {$first < 0 || $first + $count > [llength $tracks]} {
    flow_fail "[llength $tracks] tracks for $count pins"
  }
  return [lrange $tracks $first [expr {$first + $count - 1}]]
}

proc place_on_tracks {names layer side tracks} {
  set metal [$::tech findLayer $layer]
  set width [um [$metal getWidth]]
  set length [expr {4 * [um [$metal getPitch]]}]
  foreach name $names c $tracks {
    set inset [expr {$length / 2}]
    switch $side {
      north {set location [list [um $c] [expr {[um $::die_height] - $inset}]]; set size [list $width $length]}
      south {set location [list [um $c] $inset]; set size [list $width $length]}
      west {set location [list $inset [um $c]]; set size [list $length $width]}
      east {set location [list [expr {[um $::die_width] - $inset}] [um $c]]; set size [list $length $width]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend ::placed_pins $name
  }
}

set step $::env(PIN_TRACK_STEP)
set spine_low [expr {$spine_bottom + $halo}]
set spine_high [expr {$spine_top - $halo}]

set west [lane_order [pins_matching {enq_*}] 4]
place_on_tracks $west $::env(SIDE_PIN_LAYER) west \
  [centred [free_tracks $::env(SIDE_PIN_LAYER) $spine_low $spine_high $step {}] [llength $west] $spine_center_y]

set east [lane_order [pins_matching {deq_* ret_*}] 8]
place_on_tracks $east $::env(SIDE_PIN_LAYER) east \
  [centred [free_tracks $::env(SIDE_PIN_LAYER) $spine_low $spine_high $step {}] [llength $east] $spine_center_y]

set channel_tracks [free_tracks $::env(CHANNEL_PIN_LAYER) [expr {$channel_left + $halo}] [expr {$channel_right - $halo}] $step {}]
set north_west [concat [bit_order [pins_matching {reg_wdata* reg_addr*}]] reg_we reg_req cfg_rst_n cfg_clk]
set north_east [concat rst_n reg_ack [bit_order [pins_matching {reg_rdata*}]]]
set north [concat $north_west clk $north_east]
set tracks [centred $channel_tracks [llength $north] $die_center_x]
place_on_tracks $north $::env(CHANNEL_PIN_LAYER) north $tracks
set clock_track [lindex $tracks [llength $north_west]]
puts [format "floorplan: clk pin %.3f um from the die's centre line" [um [expr {abs($clock_track - $die_center_x)}]]]

# The free-pointer pins stay off the M7 tracks that the power straps will take, since over the
# partitions M7 is the only layer on which their wires can come down. A strap's offset is that of
# its centre line from the core's edge.
lassign [m7_strap_grid $block] strap_pitch strap_offset
puts [format "floorplan: M7 pairs at a pitch of %.3f um, offset %.3f um" [um $strap_pitch] [um $strap_offset]]
set strap_width [dbu $::env(M7_WIDTH)]
set strap_second [dbu [expr {$::env(M7_WIDTH) + $::env(M7_SPACING)}]]
set keep [expr {[[$tech findLayer $::env(OVER_PIN_LAYER)] getPitch] + [[$tech findLayer $::env(OVER_PIN_LAYER)] getWidth] / 2}]
set straps {}
for {set x [expr {$margin + $strap_offset - $strap_width / 2}]} {$x < $die_width} {incr x $strap_pitch} {
  foreach left [list $x [expr {$x + $strap_second}]] {
    lappend straps [expr {$left - $keep}] [expr {$left + $strap_width + $keep}]
  }
}
foreach column {0 1} {
  set inst [dict get $partitions $column]
  set box [$inst getBBox]
  set pipes [expr {$column == 0 ? {0 2} : {1 3}}]
  set names {}
  set free_pins [pins_matching {free_*}]
  foreach name [lane_order $free_pins 8] {
    lassign [bit_of $name] base bit
    set width [llength [lsearch -all -glob $free_pins "$base\\\[*"]]
    if {[expr {$bit * 8 / max($width, 1) / 2}] in $pipes} {
      lappend names $name
    }
  }
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set tracks [free_tracks $::env(OVER_PIN_LAYER) [expr {[$box xMin] + $halo}] [expr {[$box xMax] - $halo}] $step $straps]
  place_on_tracks $names $::env(OVER_PIN_LAYER) north [centred $tracks [llength $names] $center]
}

set south [concat scan_en [lane_order [pins_matching {scan_in* scan_out*}] 20]]
place_on_tracks $south $::env(CHANNEL_PIN_LAYER) south \
  [centred [free_tracks $::env(CHANNEL_PIN_LAYER) [expr {$lower_left + $halo}] [expr {$lower_right - $halo}] $step {}] \
    [llength $south] $die_center_x]

set unplaced {}
foreach name $signal_pins {
  if {[lsearch -exact $placed_pins $name] < 0} {
    lappend unplaced $name
  }
}
if {[llength $unplaced] > 0 || [llength $placed_pins] != [llength [lsort -unique $placed_pins]]} {
  flow_fail "pins unplaced or placed twice: [lrange $unplaced 0 9]"
}
puts "floorplan: [llength $placed_pins] pins placed"

# Scan twins
# The constraints are read after the swap, which rebuilds every flop that their exceptions name.
source flow/qm_partition/scan_swap.tcl
source flow/common/timing.tcl

puts [format "floorplan: spine utilization %.1f%% (cells over the spine less the counter macros)" \
  [expr {100.0 * $cell_area / ([um $spine_width] * [um $spine] - 8 * [um $macro_width] * [um $macro_height])}]]

write_db $out_dir/$level.odb
write_def $out_dir/$level.def
