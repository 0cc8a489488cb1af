# The four banks form one column against the west edge, bank 0 at the top.
# Each pair of one v parity faces a shared pin channel: banks 0 and 2 are R0
# with their pins south, banks 1 and 3 are MX with their pins north. The bank
# number is the index that tells the instance names apart.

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

# The column fills the core height, and the height that the banks leave goes
# to the two channels, whose middle holds cells. With free rows above or
# below the column, repair placed the buffers and ties of the pins at the west
# end of each channel there, and their wires overflowed the narrow strip west
# of the banks.
set master [[lindex $banks 0] getMaster]
set height [$master getHeight]
set row [expr { round(3.78 * $dbu) }]
set pin_halo [expr { round($::env(SRAM_PIN_HALO) * $dbu) }]
set halo [expr { round($::env(SRAM_HALO) * $dbu) }]
set channel [expr { (([$core dy] - 4 * $height - $halo) / 2 / $row) * $row }]
if { $channel < $pin_halo } {
  utl::error FLW 904 "the core leaves channels of [ord::dbu_to_microns $channel] um, under one pin halo"
}

set x [$core xMin]
set y(3) [$core yMin]
set y(2) [expr { $y(3) + $height + $channel }]
set y(0) [expr { [$core yMax] - $height }]
set y(1) [expr { $y(0) - $channel - $height }]
set position 0
foreach entry $ordered {
  lassign $entry number inst
  $inst setOrient [expr { $position % 2 ? "MX" : "R0" }]
  $inst setLocation $x $y($position)
  $inst setPlacementStatus FIRM
  puts "bank $number: [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y($position)] [$inst getOrient]"
  incr position
}

# halos as placement blockages, wide on the pin side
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
