# The banks form two rows against the west edge: banks 0 and 1 on the north
# edge in R0 with their pins south, banks 2 and 3 on the south edge in MX
# with their pins north, the even bank of each row to the west. The bank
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

# the banks of a row stand one halo apart, on the site grid
set master [[lindex $banks 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set pin_halo [expr { round($::env(SRAM_PIN_HALO) * $dbu) }]
set halo [expr { round($::env(SRAM_HALO) * $dbu) }]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set west [$core xMin]
set east [expr { $west + (($width + $halo + $site - 1) / $site) * $site }]
if { $east + $width + $halo > [$core xMax] } {
  utl::error FLW 904 "the core is [ord::dbu_to_microns [$core dx]] um wide, under two banks and their halos"
}
if { [$core dy] - 2 * $height < 2 * $pin_halo } {
  utl::error FLW 905 "the core leaves [ord::dbu_to_microns [expr { [$core dy] - 2 * $height }]] um between the rows, under two pin halos"
}

set north [expr { [$core yMax] - $height }]
set south [$core yMin]
set places [list [list $west $north R0] [list $east $north R0] [list $west $south MX] [list $east $south MX]]
set position 0
foreach entry $ordered {
  lassign $entry number inst
  lassign [lindex $places $position] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "bank $number: [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orient"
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

# The read data runs from each A_DOUT pin to its capture flop on wire alone,
# because the read takes all but about 0.4 ns of the period. Repair buffered
# one such net in an earlier layout, which cost bank 3 0.12 ns.
set read_nets 0
foreach entry $ordered {
  lassign $entry number inst
  foreach iterm [$inst getITerms] {
    if { [string match "A_DOUT*" [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL" } {
      [$iterm getNet] setDoNotTouch 1
      incr read_nets
    }
  }
}
if { $read_nets != 128 } {
  utl::error FLW 906 "expected 128 read data nets on the banks, found $read_nets"
}
