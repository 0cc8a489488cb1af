# Banks 0 and 1 sit on the north edge with their pins facing south, banks 2
# and 3 on the south edge flipped to face north, both pairs against the west
# edge. The bank number is the index that tells the instance names apart.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(SRAM_MASTER) } {
    lappend banks $inst
  }
}
if { [llength $banks] != 4 } {
  utl::error FLW 901 "expected 4 instances of $::env(SRAM_MASTER), found [llength $banks]"
}

proc bank_number { inst names } {
  set own [regexp -all -inline {\d+} [$inst getName]]
  for { set i 0 } { $i < [llength $own] } { incr i } {
    set values {}
    foreach name $names {
      lappend values [lindex [regexp -all -inline {\d+} $name] $i]
    }
    if { [llength [lsort -unique $values]] == [llength $names] } {
      return [lindex $own $i]
    }
  }
  utl::error FLW 902 "no index tells the SRAM instances apart"
}

set names {}
foreach inst $banks {
  lappend names [$inst getName]
}
set ordered {}
foreach inst $banks {
  lappend ordered [list [bank_number $inst $names] $inst]
}
set ordered [lsort -integer -index 0 $ordered]

# placement
set master [[lindex $banks 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set row [expr { round(3.78 * $dbu) }]
set site [expr { round(0.48 * $dbu) }]
# the two banks of a row share one halo's width between them, since no
# cell may stand in either halo
set gap [expr { round($::env(SRAM_HALO) * $dbu) }]
set gap [expr { (($gap + $site - 1) / $site) * $site }]

set x0 [$core xMin]
set y_south [$core yMin]
set y_north [expr { [$core yMin] + (([$core dy] - $height) / $row) * $row }]

foreach entry $ordered {
  lassign $entry number inst
  set column [expr { $number % 2 }]
  set x [expr { $x0 + $column * ($width + $gap) }]
  if { $number < 2 } {
    $inst setOrient R0
    $inst setLocation $x $y_north
  } else {
    $inst setOrient MX
    $inst setLocation $x $y_south
  }
  $inst setPlacementStatus FIRM
  puts "bank $number: [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns [[$inst getBBox] yMin]] [$inst getOrient]"
}

# halos as placement blockages, wide on the pin side
set pin_halo [expr { round($::env(SRAM_PIN_HALO) * $dbu) }]
set halo [expr { round($::env(SRAM_HALO) * $dbu) }]
foreach entry $ordered {
  lassign $entry number inst
  set box [$inst getBBox]
  if { [$inst getOrient] == "R0" } {
    set below $pin_halo
    set above $halo
  } else {
    set below $halo
    set above $pin_halo
  }
  set x1 [expr { max([$box xMin] - $halo, [$core xMin]) }]
  set y1 [expr { max([$box yMin] - $below, [$core yMin]) }]
  set x2 [expr { min([$box xMax] + $halo, [$core xMax]) }]
  set y2 [expr { min([$box yMax] + $above, [$core yMax]) }]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}
