# Core and macro areas of one database, for the utilization in the cell report
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Macro area inside the core, partitions included at the top
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  if {$width > 0 && $height > 0} {
    set macro_area [expr {$macro_area + double($width) * $height / $dbu / $dbu}]
  }
  incr macros
}

set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "AREA core_um2=%.3f macro_um2=%.3f macros=%d" $core_area $macro_area $macros]
