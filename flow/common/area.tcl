# Standard-cell area over the core less the macros, filler cells left out
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]

set cells 0
set cell_area 0.0
set fill_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master isFiller] || [string match $::env(FILL_PATTERN) [$master getName]] } {
    set fill_area [expr { $fill_area + $area }]
  } else {
    incr cells
    set cell_area [expr { $cell_area + $area }]
  }
}

set report [open $::env(AREA_REPORT) w]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "fill_area_um2 %.1f" $fill_area]
puts $report [format "utilization_pct %.2f" [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]]
close $report
