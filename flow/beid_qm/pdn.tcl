# Top taps and power grid: spine rails and M5/M6 straps, M7 to M9 over the whole die, feed points on M9
source flow/common/checks.tcl
source flow/beid_qm/checks.tcl
source flow/beid_qm/libraries.tcl
source flow/beid_qm/straps.tcl

read_db $::env(INPUT)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap_cell -endcap_master $tap_cell

# Every site must lie within the tap reach of a tap in its own row.
set taps_by_y [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $tap_cell} {
    dict lappend taps_by_y [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set reach [expr {round($::env(TAP_REACH) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set xs {}
  if {[dict exists $taps_by_y [$box yMin]]} {
    foreach x [dict get $taps_by_y [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        lappend xs $x
      }
    }
  }
  set last [expr {[$box xMin] - $reach}]
  foreach x [concat [lsort -integer $xs] [expr {[$box xMax] + $reach}]] {
    if {$x - $last > 2 * $reach} {
      flow_fail "row [$row getName] has sites beyond the tap reach"
    }
    set last $x
  }
}

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 under the bumps
# Bumps stand on a square grid of BUMP_PITCH per net, VSS half a bump pitch east of VDD. VDD
# straps run a quarter M9 pitch east of the VDD bump columns and VSS straps, half an M9 pitch later,
# a quarter pitch west of the VSS columns, so every pad of either net covers the same number of
# straps of its own net. Strap offsets count to the strap's centre line from the core's edge.
set core [$block getCoreArea]
set m9_pitch [expr {round($::env(M9_PITCH) * $dbu)}]
set bump_pitch [expr {round($::env(BUMP_PITCH) * $dbu)}]
if {($bump_pitch / 2) % $m9_pitch != 0 || $m9_pitch % 4 != 0 || $::env(M9_SPACING) + $::env(M9_WIDTH) != $::env(M9_PITCH) / 2.0} {
  flow_fail "M9 straps at a pitch of $::env(M9_PITCH) um cannot meet both nets' bumps alike"
}
set first_bump [expr {round($::env(BUMP_OFFSET) * $dbu)}]
set m9_offset [um [expr {($first_bump + $m9_pitch / 4 - [$core xMin]) % $m9_pitch}]]

# Core grid
# Rails and M5/M6 straps feed the spine's and channels' rows and stop at the blocks. M7, M8 and
# M9 run over the whole core, partitions included.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(M5_WIDTH) -spacing $::env(M5_SPACING) \
  -pitch $::env(M5_PITCH) -offset $::env(M5_OFFSET) -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width $::env(M6_WIDTH) -spacing $::env(M6_SPACING) \
  -pitch $::env(M6_PITCH) -offset $::env(M6_OFFSET) -snap_to_grid
lassign [m7_strap_grid $block] m7_pitch m7_offset
puts [format "pdn: M7 pairs at a pitch of %.3f um, offset %.3f um" [um $m7_pitch] [um $m7_offset]]
add_pdn_stripe -grid core -layer M7 -width $::env(M7_WIDTH) -spacing $::env(M7_SPACING) \
  -pitch [um $m7_pitch] -offset [um $m7_offset]
add_pdn_stripe -grid core -layer M8 -width $::env(M8_WIDTH) -spacing $::env(M8_SPACING) \
  -pitch $::env(M8_PITCH) -offset $::env(M8_OFFSET)

# The M9 straps run to the die's edge. Trimmed at the last M8 strap they can stop short of the
# pad of a bump row near the edge, which then has no strap under its feed points.
add_pdn_stripe -grid core -layer M9 -width $::env(M9_WIDTH) -spacing $::env(M9_SPACING) \
  -pitch $::env(M9_PITCH) -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's rules want the V6 and V8 cuts of wide straps farther apart than the via generator
# places them by default, so both connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(V6_CUT_PITCH)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(V8_CUT_PITCH)

# Partitions: their M6 supply pins join the M7 straps that cross them.
define_pdn_grid -name partitions -macro -cells $::env(PART_MASTER) -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $::env(V6_CUT_PITCH)

# Counter macros: supply rails on M4, crossed by M5 straps of their own that join the M6 straps.
define_pdn_grid -name counters -macro -cells $::env(COUNTER_MASTER) -voltage_domains CORE \
  -halo [lrepeat 4 $::env(MACRO_HALO)] -grid_over_boundary
add_pdn_stripe -grid counters -layer M5 -width $::env(M5_WIDTH) -spacing $::env(M5_SPACING) \
  -pitch $::env(MACRO_M5_PITCH) -offset $::env(MACRO_M5_OFFSET) -snap_to_grid
add_pdn_connect -grid counters -layers {M4 M5}
add_pdn_connect -grid counters -layers {M5 M6}

pdngen

check_macros
check_top_supplies

# The IR analysis draws a partition's current from its M6 pins, which are longest at its centre
# line, so a VDD and VSS pair of M7 straps must straddle that line. A pitch or offset left from
# another outline would leave the pair off it without any other sign.
proc m7_centres {net} {
  set centres {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] == "M7" && [$wire getDY] > [$wire getDX]} {
        lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centres]
}
set vdd_straps [m7_centres VDD]
set vss_straps [m7_centres VSS]
set pair [expr {round(($::env(M7_WIDTH) + $::env(M7_SPACING)) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $::env(PART_MASTER)} {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set straddled 0
  foreach strap $vdd_straps {
    if {abs($strap + $pair / 2 - $centre) <= 1 && [lsearch -exact $vss_straps [expr {$strap + $pair}]] >= 0} {
      set straddled 1
    }
  }
  if {!$straddled} {
    flow_fail "no M7 VDD and VSS pair straddles the centre line of [$inst getName] at [um $centre] um"
  }
}
puts "pdn: an M7 pair straddles the centre line of every partition"

# The free-pointer pins over the partitions must stand clear of the M7 straps, since their wires
# come straight down on their own tracks.
set layer [[ord::get_db_tech] findLayer $::env(OVER_PIN_LAYER)]
set keep [$layer getPitch]
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] == $layer} {
        lappend straps [list [expr {[$wire xMin] - $keep}] [expr {[$wire xMax] + $keep}]]
      }
    }
  }
}
set checked 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] != $layer} {
        continue
      }
      foreach strap $straps {
        if {[$box xMin] < [lindex $strap 1] && [lindex $strap 0] < [$box xMax]} {
          flow_fail "pin [$bterm getName] stands under an $::env(OVER_PIN_LAYER) strap"
        }
      }
      incr checked
    }
  }
}
puts "pdn: $checked pins on $::env(OVER_PIN_LAYER) clear of its straps"

# Feed points
# A bump's pad covers PAD_SIZE and lands on every M9 strap of its own net that lies whole under it.
# Each such strap is fed at FEED_POINTS points spread along it over three quarters of the pad.
set pad [expr {round($::env(PAD_SIZE) * $dbu)}]
set points $::env(FEED_POINTS)
set die [$block getDieArea]

proc straps_under {net x0 x1 y0 y1} {
  set found {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] == "M9"
          && $x0 <= [$wire xMin] && [$wire xMax] <= $x1 && [$wire yMin] <= $y0 && $y1 <= [$wire yMax]} {
        lappend found [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $found]
}

file mkdir $out_dir
set sources [open $out_dir/sources.txt w]
puts $sources "# net layer x_um y_um: supply feed points at the bumps, $::env(BUMP_PITCH) um per net"
set counts [dict create VDD 0 VSS 0]
set per_pad {}
foreach {net shift} [list VDD 0 VSS [expr {$bump_pitch / 2}]] {
  for {set x [expr {$first_bump + $shift}]} {$x < [$die xMax]} {incr x $bump_pitch} {
    for {set y $first_bump} {$y < [$die yMax]} {incr y $bump_pitch} {
      set spread [expr {$pad * 3 / 4}]
      set y0 [expr {max($y - $spread / 2, [$die yMin])}]
      set y1 [expr {min($y + $spread / 2, [$die yMax])}]
      set straps [straps_under $net [expr {$x - $pad / 2}] [expr {$x + $pad / 2}] $y0 $y1]
      if {[llength $straps] == 0} {
        flow_fail "no M9 strap of $net under the bump at [um $x] [um $y]"
      }
      lappend per_pad [llength $straps]
      foreach strap $straps {
        for {set i 0} {$i < $points} {incr i} {
          set py [expr {$points == 1 ? $y : $y0 + ($y1 - $y0) * $i / ($points - 1)}]
          puts $sources [format "%s M9 %.3f %.3f" $net [um $strap] [um $py]]
          dict incr counts $net
        }
      }
    }
  }
}
close $sources
puts "pdn: feed points VDD [dict get $counts VDD], VSS [dict get $counts VSS] in $out_dir/sources.txt,\
  [tcl::mathfunc::min {*}$per_pad] to [tcl::mathfunc::max {*}$per_pad] straps under a pad"

write_db $out_dir/$level.odb
write_def $out_dir/$level.def
