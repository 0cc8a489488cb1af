# Spare cell clusters for metal-only changes, placed after global placement
# and before the scan chains are stitched, so that the chains, the clock tree,
# the repair and the router all see them. One cluster goes into each tile of
# SPARE_PITCH over the standard-cell area that has enough free rows.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr { round($::env(SPARE_PITCH) * $dbu) }]
set step [expr { round(5 * $dbu) }]

# cluster contents: role and master
set roles {
  inv    sg13g2_inv_1
  nand2  sg13g2_nand2_1
  nor2   sg13g2_nor2_1
  and2   sg13g2_and2_1
  mux2   sg13g2_mux2_1
  xor2   sg13g2_xor2_1
  a21oi  sg13g2_a21oi_1
  o21ai  sg13g2_o21ai_1
  buf    sg13g2_buf_4
  flop   sg13g2_sdfrbpq_1
  tielo  sg13g2_tielo
  tiehi  sg13g2_tiehi
}

# Hook scripts run inside a procedure, so what the procedures below read
# is global.
# Closed to spares: every block and every hard placement blockage (the
# halos), widened so that a legalized cluster stays out of them. The soft
# halo that global placement keeps around a partition is open to them, as it
# is to buffers, or the top's channels would get none.
set ::spare_clearance [expr { round($::env(SPARE_CLEARANCE) * $dbu) }]
set ::spare_closed {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::spare_closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  lappend ::spare_closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# rows by their index from the lowest, for the open test
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::spare_core_y [[[lindex [$block getRows] 0] getBBox] yMin]
foreach row [$block getRows] {
  set ::spare_core_y [expr { min($::spare_core_y, [[$row getBBox] yMin]) }]
}
set ::spare_row_height $row_height
array unset ::spare_rows
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr { ([$box yMin] - $::spare_core_y) / $row_height }]
  lappend ::spare_rows($index) [list [$box xMin] [$box xMax]]
}

proc inside { x y box margin } {
  lassign $box x1 y1 x2 y2
  expr { $x >= $x1 - $margin && $x <= $x2 + $margin && $y >= $y1 - $margin && $y <= $y2 + $margin }
}

proc is_open { x y } {
  foreach box $::spare_closed {
    if { [inside $x $y $box $::spare_clearance] } {
      return 0
    }
  }
  if { $y < $::spare_core_y } {
    return 0
  }
  set index [expr { ($y - $::spare_core_y) / $::spare_row_height }]
  if { ![info exists ::spare_rows($index)] } {
    return 0
  }
  foreach span $::spare_rows($index) {
    lassign $span x1 x2
    if { $x >= $x1 && $x <= $x2 } {
      return 1
    }
  }
  return 0
}

# open points of each tile on a 5 um grid
set columns [expr { ([$core dx] + $pitch - 1) / $pitch }]
set tile_rows [expr { ([$core dy] + $pitch - 1) / $pitch }]
set samples_per_tile [expr { ($pitch / $step) * ($pitch / $step) }]
set sites {}
for { set column 0 } { $column < $columns } { incr column } {
  for { set tile_row 0 } { $tile_row < $tile_rows } { incr tile_row } {
    set x0 [expr { [$core xMin] + $column * $pitch }]
    set y0 [expr { [$core yMin] + $tile_row * $pitch }]
    set points {}
    for { set x [expr { $x0 + $step / 2 }] } { $x < $x0 + $pitch && $x < [$core xMax] } { incr x $step } {
      for { set y [expr { $y0 + $step / 2 }] } { $y < $y0 + $pitch && $y < [$core yMax] } { incr y $step } {
        if { [is_open $x $y] } {
          lappend points [list $x $y]
        }
      }
    }
    # A tile that the core's edge cuts is judged on its whole area, or with
    # SPARE_EDGE_TILES = 1 on its part inside the core, so that the end of a
    # channel at the die's edge gets a cluster for the cells placed there.
    set samples $samples_per_tile
    if { [info exists ::env(SPARE_EDGE_TILES)] && $::env(SPARE_EDGE_TILES) } {
      set samples [expr { int(ceil(double(min($x0 + $pitch, [$core xMax]) - $x0 - $step / 2) / $step))
                        * int(ceil(double(min($y0 + $pitch, [$core yMax]) - $y0 - $step / 2) / $step)) }]
    }
    if { [llength $points] == 0 || [llength $points] < $::env(SPARE_MIN_OPEN) * $samples } {
      continue
    }

    # the open point nearest the middle of the tile's open area
    set sum_x 0
    set sum_y 0
    foreach point $points {
      lassign $point x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set mid_x [expr { $sum_x / [llength $points] }]
    set mid_y [expr { $sum_y / [llength $points] }]
    set best {}
    set best_distance {}
    foreach point $points {
      lassign $point x y
      set distance [expr { hypot($x - $mid_x, $y - $mid_y) }]
      if { $best_distance == {} || $distance < $best_distance } {
        set best $point
        set best_distance $distance
      }
    }
    lappend sites [list [format "c%02dr%02d" $column $tile_row] {*}$best]
  }
}
if { [llength $sites] == 0 } {
  utl::error FLW 920 "spares: no open tile in the standard-cell area"
}

# nets every cluster needs
# on the core side of a port buffer, where the top has one
source $::env(PROJECT_DIR)/flow/common/port_nets.tcl
set clock [port_core_net [$block findBTerm $::env(SPARE_CLOCK)]]
set scan_enable [port_core_net [$block findBTerm scan_en]]
if { $clock == "NULL" || $scan_enable == "NULL" } {
  utl::error FLW 921 "spares: no net on the clock or scan_en port"
}

# Each cluster sits in two rows around its site, cells side by side. The
# detailed placer later moves them by a few microns at most.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set half_width 0
foreach {role master_name} $roles {
  set half_width [expr { $half_width + [[$db findMaster $master_name] getWidth] + $site_width }]
}
set half_width [expr { $half_width / 4 }]
set count 0
foreach site $sites {
  lassign $site tag x y
  set low [odb::dbNet_create $block "spare_${tag}_lo"]
  set high [odb::dbNet_create $block "spare_${tag}_hi"]
  set row_bottom [expr { $::spare_core_y + (($y - $::spare_core_y) / $row_height) * $row_height }]
  set cursor(0) [expr { $x - $half_width }]
  set cursor(1) [expr { $x - $half_width }]
  set line 0
  foreach {role master_name} $roles {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "spare_${tag}_$role"]
    set width [$master getWidth]
    set left [expr { ($cursor($line) / $site_width) * $site_width }]
    set bottom [expr { $row_bottom + ($line - 1) * $row_height }]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    set cursor($line) [expr { $left + $width + $site_width }]
    set line [expr { 1 - $line }]

    switch $role {
      tielo {
        [$inst findITerm L_LO] connect $low
      }
      tiehi {
        [$inst findITerm L_HI] connect $high
      }
      flop {
        # a full scan flop: clocked, on scan_en, D low and reset off, with
        # SCD and Q left for the chains
        [$inst findITerm CLK] connect $clock
        [$inst findITerm D] connect $low
        [$inst findITerm RESET_B] connect $high
        [$inst findITerm SCE] connect $scan_enable
      }
      default {
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] } {
            $iterm connect $low
          }
        }
      }
    }
    # Repair must neither remove nor resize the gates and ties. The flop
    # stays free, since the tree builder stops on a dont-touch sink.
    if { $role != "flop" } {
      $inst setDoNotTouch 1
    }
    incr count
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
}
global_connect

set report [open $::env(REPORTS_DIR)/spares.rpt w]
foreach site $sites {
  lassign $site tag x y
  puts $report "cluster $tag [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}
close $report
utl::info FLW 922 "spares: [llength $sites] clusters, $count cells"
