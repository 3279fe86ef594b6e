# Partition taps and power grid: M1/M2 rails, M5/M6 straps, M5 straps over the macros, pins on M6
source flow/common/checks.tcl
source flow/common/libraries.tcl

read_db $::env(INPUT)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap_cell -endcap_master $tap_cell

# Rows that tapcell leaves without a tap (short rows beside the macros) get one at their start.
set taps_by_y [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $tap_cell} {
    set box [$inst getBBox]
    dict lappend taps_by_y [$box yMin] [$box xMin]
  }
}

proc row_taps {row} {
  global taps_by_y
  set box [$row getBBox]
  set xs {}
  if {[dict exists $taps_by_y [$box yMin]]} {
    foreach x [dict get $taps_by_y [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        lappend xs $x
      }
    }
  }
  return [lsort -integer $xs]
}

set master [[ord::get_db] findMaster $tap_cell]
set added 0
foreach row [$block getRows] {
  if {[llength [row_taps $row]] > 0} {
    continue
  }
  set tap [odb::dbInst_create $block $master "TAP_[$row getName]"]
  $tap setOrient [$row getOrient]
  $tap setLocation {*}[$row getOrigin]
  $tap setPlacementStatus FIXED
  dict lappend taps_by_y [[$row getBBox] yMin] [lindex [$row getOrigin] 0]
  incr added
}
puts "taps: $added added in short rows"

# Every site must lie within the tap reach of a tap in its own row.
set reach [expr {int($::env(TAP_REACH) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set last [expr {[$box xMin] - $reach}]
  foreach x [concat [row_taps $row] [expr {[$box xMax] + $reach}]] {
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

# Standard-cell grid
# The M6 straps are the block's supply pins over their whole length, so that the top's M7 straps
# can drop vias onto them anywhere.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(M5_WIDTH) -spacing $::env(M5_SPACING) \
  -pitch $::env(M5_PITCH) -offset $::env(M5_OFFSET) -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width $::env(M6_WIDTH) -spacing $::env(M6_SPACING) \
  -pitch $::env(M6_PITCH) -offset $::env(M6_OFFSET) -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grid
# The macros have their supply rails on M4, so M5 straps cross them and join the M6 straps above.
define_pdn_grid -name macros -macro -cells $::env(MACRO_MASTER) -voltage_domains CORE \
  -halo [lrepeat 4 $::env(MACRO_HALO)] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $::env(M5_WIDTH) -spacing $::env(M5_SPACING) \
  -pitch $::env(MACRO_M5_PITCH) -offset $::env(MACRO_M5_OFFSET) -snap_to_grid
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_macros
check_supplies

write_db $out_dir/$level.odb
write_def $out_dir/$level.def
