# port buffers, after the pins and the power grid

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
# PORT_BUFFER_REACH bounds the Manhattan distance from pin centre to cell centre
set reach [expr { round($::env(PORT_BUFFER_REACH) * $dbu) }]
set masters [dict create \
  INPUT [$db findMaster $::env(PORT_BUFFER_INPUT)] \
  OUTPUT [$db findMaster $::env(PORT_BUFFER_OUTPUT)]]
foreach {direction master} $masters {
  if { $master == "NULL" } {
    utl::error FLW 941 "port buffers: no master for $direction ports"
  }
}

# rows, and what already occupies them: placed cells and hard placement
# blockages, as intervals of x on each row's bottom edge
set ::pb_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::pb_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set ::pb_rows [lsort -integer -index 0 $::pb_rows]
array unset ::pb_taken
proc pb_take { x0 y0 x1 y1 } {
  foreach row $::pb_rows {
    lassign $row bottom top
    if { $bottom < $y1 && $y0 < $top } {
      lappend ::pb_taken($bottom) [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  pb_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    pb_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# The free place nearest a point in one row, for a cell of the width, on the
# row's site grid: the point's own place if free, else a place just beside
# an occupied interval. Returns the left edge, or {} if the row is full.
proc pb_free_x { row width px } {
  lassign $row bottom top x_min x_max site
  set candidates [list [expr { $px - $width / 2 }]]
  if { [info exists ::pb_taken($bottom)] } {
    foreach span $::pb_taken($bottom) {
      lassign $span x0 x1
      lappend candidates $x1 [expr { $x0 - $width }]
    }
  }
  set best {}
  foreach x $candidates {
    # onto the site grid, inside the row
    set x [expr { $x_min + (($x - $x_min + $site - 1) / $site) * $site }]
    set x [expr { max($x_min, min($x, $x_max - $width)) }]
    set free 1
    if { [info exists ::pb_taken($bottom)] } {
      foreach span $::pb_taken($bottom) {
        lassign $span x0 x1
        if { $x < $x1 && $x0 < $x + $width } {
          set free 0
          break
        }
      }
    }
    if { $free && ($best == {} || abs($x + $width / 2 - $px) < abs($best + $width / 2 - $px)) } {
      set best $x
    }
  }
  return $best
}

# signal ports in order along their edge, so that neighbours take
# neighbouring places; the clock stays the root of its tree
set skip $::env(PORT_BUFFER_SKIP)
set ports {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "SIGNAL" || [lsearch -exact $skip [$bterm getName]] >= 0 } {
    continue
  }
  set box [$bterm getBBox]
  lappend ports [list $bterm [$box xCenter] [$box yCenter]]
}
set ports [lsort -integer -index 2 [lsort -integer -index 1 $ports]]

set report [open $::env(REPORTS_DIR)/port_buffers.rpt w]
puts $report "port direction buffer master x y distance_um"
set farthest 0
set count 0
foreach entry $ports {
  lassign $entry bterm px py
  set name [$bterm getName]
  set direction [$bterm getIoType]
  if { ![dict exists $masters $direction] } {
    utl::error FLW 942 "port buffers: $name is $direction"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    utl::error FLW 943 "port buffers: $name has no net"
  }
  if { [llength [$net getBTerms]] != 1 } {
    utl::error FLW 944 "port buffers: the net of $name joins [llength [$net getBTerms]] ports"
  }
  set master [dict get $masters $direction]
  set width [$master getWidth]
  set height [$master getHeight]

  # the nearest free place over the rows within reach of the pin
  set best {}
  foreach row $::pb_rows {
    lassign $row bottom top
    set dy [expr { abs($bottom + $height / 2 - $py) }]
    if { $dy > $reach } {
      continue
    }
    set x [pb_free_x $row $width $px]
    if { $x == {} } {
      continue
    }
    set distance [expr { abs($x + $width / 2 - $px) + $dy }]
    if { $best == {} || $distance < [lindex $best 0] } {
      set best [list $distance $x $row]
    }
  }
  if { $best == {} || [lindex $best 0] > $reach } {
    utl::error FLW 945 "port buffers: no free row place within $::env(PORT_BUFFER_REACH) um of $name"
  }
  lassign $best distance x row
  lassign $row bottom top x_min x_max site orient

  # The buffer becomes an input's only load or an output's only driver, and
  # the logic moves to its other net. Fixed at the pin, it leaves the long
  # wire to the logic behind it, where repair buffers it and the top's timing
  # model counts it.
  set tag [regsub -all {[^A-Za-z0-9]+} $name "_"]
  set tag [string trimright $tag "_"]
  set inst [odb::dbInst_create $block $master "port_buffer_$tag"]
  set core [odb::dbNet_create $block "port_${tag}_core"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $core
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect [expr { $direction == "INPUT" ? $net : $core }]
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect [expr { $direction == "INPUT" ? $core : $net }]
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $bottom
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  pb_take $x $bottom [expr { $x + $width }] [expr { $bottom + $height }]

  set farthest [expr { max($farthest, $distance) }]
  incr count
  puts $report [format "%s %s %s %s %.2f %.2f %.2f" $name $direction [$inst getName] [$master getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $distance]]
}
close $report
global_connect
utl::info FLW 946 "port buffers: $count, farthest [ord::dbu_to_microns $farthest] um from its pin"
