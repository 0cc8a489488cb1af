# Every signal pin is on the east edge, which faces the spine. Metal3 and
# Metal5 both run horizontally on this kit, so pins alternate between them at
# PIN_PITCH and each layer has a pin every two pitches. The other interfaces
# form one block midway between the two pin channels of the bank column, with
# clock, reset and test in its middle. The fill data of each bank pair lies
# just beyond that block on the side of its own channel.

set block [ord::get_db_block]
set die [$block getDieArea]
set ::pin_x [ord::dbu_to_microns [$die xMax]]
set pitch $::env(PIN_PITCH)

# middle of each pin channel, between an R0 bank and the MX bank below it
set tops {}
set bottoms {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(SRAM_MASTER) } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] == "R0" } {
    lappend tops [ord::dbu_to_microns [$box yMin]]
  } else {
    lappend bottoms [ord::dbu_to_microns [$box yMax]]
  }
}
set channels {}
foreach top $tops {
  set below ""
  foreach bottom $bottoms {
    if { $bottom <= $top && ($below == "" || $bottom > $below) } {
      set below $bottom
    }
  }
  if { $below == "" } {
    utl::error FLW 906 "no MX bank below the R0 bank at $top"
  }
  lappend channels [expr { ($top + $below) / 2 }]
}
if { [llength $channels] != 2 } {
  utl::error FLW 907 "expected two pin channels, found [llength $channels]"
}
lassign [lsort -real -decreasing $channels] north_channel south_channel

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
set centre [expr { round(($north_channel + $south_channel) / 2 / $pitch) * $pitch }]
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

# fill data of banks 0 and 1 north of the block, of banks 2 and 3 south of it
set block_top [expr { $north_half + ([llength $north] + 1) * $pitch }]
set block_bottom [expr { $south_half - ([llength $pixels] + 1) * $pitch }]
set north_fill [ports_matching {fill_data*} 0 63]
set south_fill [ports_matching {fill_data*} 64 127]
set north_start [expr { max($block_top, round($north_channel / $pitch - [llength $north_fill] / 2) * $pitch) }]
set south_start [expr { min($block_bottom, round($south_channel / $pitch + [llength $south_fill] / 2) * $pitch) }]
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
