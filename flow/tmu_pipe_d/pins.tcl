# Every signal pin is on the east edge, which faces the spine. Metal3 and
# Metal5 both run horizontally on this kit, so pins alternate between them at
# PIN_PITCH and each layer has a pin every two pitches. The other interfaces
# form one block midway between the two bank rows, with clock, reset and test
# in its middle. The fill data of each row lies level with that row's capture
# band, just beyond the pin halo.

set block [ord::get_db_block]
set die [$block getDieArea]
set ::pin_x [ord::dbu_to_microns [$die xMax]]
set pitch $::env(PIN_PITCH)
set pin_halo $::env(SRAM_PIN_HALO)

# pin rows of the banks: the south edge of the north row, the north edge of the south row
set north_rows {}
set south_rows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(SRAM_MASTER) } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] == "R0" } {
    lappend north_rows [ord::dbu_to_microns [$box yMin]]
  } else {
    lappend south_rows [ord::dbu_to_microns [$box yMax]]
  }
}
if { [llength [lsort -unique $north_rows]] != 1 || [llength [lsort -unique $south_rows]] != 1 } {
  utl::error FLW 906 "expected one row of R0 banks and one row of MX banks, found pin edges at $north_rows and $south_rows"
}
set north_band [expr { [lindex $north_rows 0] - $pin_halo }]
set south_band [expr { [lindex $south_rows 0] + $pin_halo }]
if { $north_band <= $south_band } {
  utl::error FLW 907 "the bank rows leave no band between their pin halos"
}

proc bit_index { name } {
  if { [regexp {\[(\d+)\]$} $name -> index] } {
    return $index
  }
  return -1
}

proc ports_matching { patterns {low -1} {high -1} } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set index [bit_index $name]
    if { $low >= 0 && ($index < $low || $index > $high) } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend found [list [regsub {\[\d+\]$} $name ""] $index $name]
        break
      }
    }
  }
  set names {}
  foreach entry [lsort -integer -index 1 [lsort -index 0 $found]] {
    lappend names [lindex $entry 2]
  }
  return $names
}

set ::placed_pins {}
proc place_group { names y step } {
  set count 0
  foreach name $names {
    set layer [lindex {Metal3 Metal5} [expr { $count % 2 }]]
    place_pin -pin_name $name -layer $layer -location [list $::pin_x $y] -force_to_die_boundary
    lappend ::placed_pins $name
    set y [expr { $y + $step * $::env(PIN_PITCH) }]
    incr count
  }
}

# mid-height block, north half then south half
set centre [expr { round(($north_band + $south_band) / 2 / $pitch) * $pitch }]
set control [ports_matching {clk rst_n scan_en test_mode scan_in* scan_out*}]
set north_half [expr { $centre + ([llength $control] / 2) * $pitch }]
place_group $control $north_half -1

set north {}
foreach patterns {{miss_*} {fill_valid fill_last fill_err} {cfg_*} {frag_*}} {
  set north [concat $north [ports_matching $patterns]]
}
place_group $north [expr { $north_half + $pitch }] 1
set pixels [ports_matching {pix_*}]
set south_half [expr { $north_half - [llength $control] * $pitch }]
place_group $pixels $south_half -1

# fill data of banks 0 and 1 level with the north band, of banks 2 and 3 with the south one
set block_top [expr { $north_half + ([llength $north] + 1) * $pitch }]
set block_bottom [expr { $south_half - ([llength $pixels] + 1) * $pitch }]
set north_fill [ports_matching {fill_data*} 0 63]
set south_fill [ports_matching {fill_data*} 64 127]
set north_start [expr { max($block_top, round($north_band / $pitch - [llength $north_fill] / 2) * $pitch) }]
set south_start [expr { min($block_bottom, round($south_band / $pitch + [llength $south_fill] / 2) * $pitch) }]
place_group $north_fill $north_start 1
place_group $south_fill $south_start -1

# every port belongs to a group
set missing {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [lsearch -exact $::placed_pins $name] < 0 && [$bterm getSigType] == "SIGNAL" } {
    lappend missing $name
  }
}
if { [llength $missing] > 0 } {
  utl::error FLW 903 "ports without a pin group: $missing"
}
