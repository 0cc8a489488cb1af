# The partition abstracts carry no antenna values, so a net that crosses a
# partition edge can break the rule in the merged GDS while check_antennas
# passes. Each such net gets a diode beside the partition pin that it enters,
# or beside each gate of the top that a partition output drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set reach [expr { round(($::env(PIPE_PIN_HALO) + 2) * $dbu) }]

proc add_diode { block diode net x y } {
  set name "partition_diode_[incr ::partition_diodes]"
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set ::partition_diodes 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "tmu_pipe" } {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    if { [$iterm isInputSignal] } {
      # just outside the keep-out on the pin side
      lassign [$iterm getAvgXY] found x y
      if { $x > [$box xCenter] } {
        set x [expr { [$box xMax] + $reach }]
      } else {
        set x [expr { [$box xMin] - $reach }]
      }
      add_diode $block $diode $net $x $y
    } elseif { [$iterm isOutputSignal] } {
      foreach sink [$net getITerms] {
        set gate [$sink getInst]
        if { [$sink isInputSignal] && [[$gate getMaster] getName] != "tmu_pipe" } {
          add_diode $block $diode $net [[$gate getBBox] xMin] [[$gate getBBox] yMin]
        }
      }
    }
  }
}
utl::info FLW 940 "antenna diodes at partition edges: $::partition_diodes"

global_connect
detailed_placement
