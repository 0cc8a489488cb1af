set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set row [expr { round(3.78 * $dbu) }]
set site [expr { round(0.48 * $dbu) }]

set pipes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "tmu_pipe" } {
    dict set pipes [$inst getName] $inst
  }
}
if { [lsort [dict keys $pipes]] != {u_pipe0 u_pipe1 u_pipe2 u_pipe3} } {
  utl::error FLW 921 "expected tmu_pipe instances u_pipe0 to u_pipe3, found [dict keys $pipes]"
}

# columns against the core's west and east edges, rows as far apart as the row grid allows
set master [[dict get $pipes u_pipe0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set west [$core xMin]
set east [expr { [$core xMax] - $width - ([$core xMax] - $width - [$core xMin]) % $site }]
set south [$core yMin]
set north [expr { [$core yMin] + (([$core dy] - $height) / $row) * $row }]

# the east column is mirrored about its vertical axis so that every
# partition's pin edge faces the spine
set places {
  u_pipe0 {west north R0}
  u_pipe1 {east north MY}
  u_pipe2 {west south R0}
  u_pipe3 {east south MY}
}
dict for {name place} $places {
  lassign $place column level orient
  set inst [dict get $pipes $name]
  $inst setOrient $orient
  $inst setLocation [set $column] [set $level]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "partition $name at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $orient"
}

# keep-outs, wider on the pin side for the top's flops at the boundary
set halo [expr { round($::env(PIPE_HALO) * $dbu) }]
set pin_halo [expr { round($::env(PIPE_PIN_HALO) * $dbu) }]
dict for {name inst} $pipes {
  set box [$inst getBBox]
  set left $halo
  set right $halo
  if { [$inst getOrient] == "R0" } {
    set right $pin_halo
  } else {
    set left $pin_halo
  }
  set x1 [expr { max([$box xMin] - $left, [$core xMin]) }]
  set y1 [expr { max([$box yMin] - $halo, [$core yMin]) }]
  set x2 [expr { min([$box xMax] + $right, [$core xMax]) }]
  set y2 [expr { min([$box yMax] + $halo, [$core yMax]) }]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2 $inst
}
