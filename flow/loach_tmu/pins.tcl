set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

proc pipe_box { name } {
  return [[[ord::get_db_block] findInst $name] getBBox]
}

proc bit_index { name } {
  if { [regexp {\[(\d+)\]$} $name -> index] } {
    return $index
  }
  return -1
}

# ports in the order of the patterns, each bus from bit 0 up
proc ports_matching { patterns } {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if { [string match $pattern $name] && [lsearch -exact $names $name] < 0 } {
        lappend found [list [regsub {\[\d+\]$} $name ""] [bit_index $name] $name]
      }
    }
    foreach entry [lsort -integer -index 1 [lsort -index 0 $found]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

# pins alternate between the layers on their shared tracks inside the range,
# centred, with up to four tracks between the pins of one layer
set ::placed_pins {}
proc place_group { names edge low high layers } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer [lindex $layers 0]]]
  if { $edge in {west east} } {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set low [expr { round($low * $dbu) }]
  set high [expr { round($high * $dbu) }]
  set usable {}
  foreach track $tracks {
    if { $track >= $low && $track <= $high } {
      lappend usable $track
    }
  }

  set count [llength $names]
  set slots [expr { ($count + [llength $layers] - 1) / [llength $layers] }]
  set step [expr { min(4, max(1, [llength $usable] / $slots)) }]
  set shift [expr { $step / [llength $layers] }]
  set used [expr { ($slots - 1) * $step + 1 + $shift * ([llength $layers] - 1) }]
  if { $used > [llength $usable] } {
    utl::error FLW 931 "$count pins need $used tracks on the $edge edge, and [llength $usable] are free"
  }
  set start [expr { ([llength $usable] - $used) / 2 }]

  set index 0
  foreach name $names {
    set lane [expr { $index % [llength $layers] }]
    set track [lindex $usable [expr { $start + ($index / [llength $layers]) * $step + $lane * $shift }]]
    set along [ord::dbu_to_microns $track]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
      south { set location [list $along 0] }
      north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
    }
    place_pin -pin_name $name -layer [lindex $layers $lane] -location $location -force_to_die_boundary
    lappend ::placed_pins $name
    incr index
  }
  puts "pins: $count on the $edge edge from [ord::dbu_to_microns [lindex $usable $start]] um, every $step tracks"
}

# the channels between the partitions of each column, and the spine between the columns
set west_low [ord::dbu_to_microns [[pipe_box u_pipe2] yMax]]
set west_high [ord::dbu_to_microns [[pipe_box u_pipe0] yMin]]
set east_low [ord::dbu_to_microns [[pipe_box u_pipe3] yMax]]
set east_high [ord::dbu_to_microns [[pipe_box u_pipe1] yMin]]
set spine_low [ord::dbu_to_microns [[pipe_box u_pipe0] xMax]]
set spine_high [ord::dbu_to_microns [[pipe_box u_pipe1] xMin]]

# fragments west and pixels east, each at its channel
place_group [ports_matching {frag_valid frag_ready frag_cfg frag_keep* frag_data*}] \
  west $west_low $west_high {Metal3 Metal5}
place_group [ports_matching {pix_valid pix_ready pix_keep* pix_err* pix_data*}] \
  east $east_low $east_high {Metal3 Metal5}

# memory reads at the north end of the spine, address channel to the west
place_group [ports_matching {m_axi_ar* m_axi_r*}] north $spine_low $spine_high {Metal2 Metal4}

# clock, reset and test take the south end of the spine, which no interface
# uses, with the clock in the middle
place_group [ports_matching {scan_in* scan_en rst_n clk test_mode scan_out*}] \
  south $spine_low $spine_high {Metal2 Metal4}

set missing {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" && [lsearch -exact $::placed_pins [$bterm getName]] < 0 } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] > 0 } {
  utl::error FLW 932 "ports without a pin group: $missing"
}
