# Every signal pin is on the east edge, which faces the spine. Metal3 and
# Metal5 both run horizontally on this kit, so pins alternate between them at
# PIN_PITCH and each layer has a pin every two pitches. The fill data of the
# north banks enters just south of their halo, and that of the south banks
# just north of theirs, next to the registers that feed the SRAM pins. The
# other interfaces form one block around mid-height with clock, reset and
# test in its middle.

set block [ord::get_db_block]
set die [$block getDieArea]
set ::pin_x [ord::dbu_to_microns [$die xMax]]
set pitch $::env(PIN_PITCH)

set north_limit [ord::dbu_to_microns [$die yMax]]
set south_limit 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(SRAM_MASTER) } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] == "R0" } {
    set north_limit [expr { min($north_limit, [ord::dbu_to_microns [$box yMin]] - $::env(SRAM_PIN_HALO)) }]
  } else {
    set south_limit [expr { max($south_limit, [ord::dbu_to_microns [$box yMax]] + $::env(SRAM_PIN_HALO)) }]
  }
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

# fill data next to the bank rows
place_group [ports_matching {fill_data*} 0 63] [expr { $north_limit - $pitch }] -1
place_group [ports_matching {fill_data*} 64 127] [expr { $south_limit + $pitch }] 1

# mid-height block, north half then south half
set centre [expr { round(($north_limit + $south_limit) / 2 / $pitch) * $pitch }]
set control [ports_matching {clk rst_n scan_en test_mode scan_in* scan_out*}]
set north_half [expr { $centre + ([llength $control] / 2) * $pitch }]
place_group $control $north_half -1

set north {}
foreach patterns {{miss_*} {fill_valid fill_last fill_err} {cfg_*} {frag_*}} {
  set north [concat $north [ports_matching $patterns]]
}
place_group $north [expr { $north_half + $pitch }] 1
place_group [ports_matching {pix_*}] [expr { $north_half - [llength $control] * $pitch }] -1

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
