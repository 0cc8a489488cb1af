# Derivative D's spare clusters. The tiles are square at SPARE_PITCH, or with
# SPARE_COLUMNS set they follow D's bank rows: SPARE_COLUMNS columns across
# the core, SPARE_BAND_ROWS rows across the band between the bank rows' halos
# and SPARE_END_ROWS rows across each end beyond it, where only the strip
# beside the banks is open. With SPARE_FLOP_REACH set, a cluster takes
# SPARE_FLOPS flops if its site lies within that Manhattan distance of a
# clock pin of the level's own registers on the free clock, and none
# otherwise.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
if { ![info exists ::env(SPARE_COLUMNS)] } {
  set pitch [expr { round($::env(SPARE_PITCH) * $dbu) }]
}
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

# tile edges
proc even_edges { low high count } {
  set edges {}
  for { set i 0 } { $i <= $count } { incr i } {
    lappend edges [expr { $low + round(double($high - $low) * $i / $count) }]
  }
  return $edges
}

if { [info exists ::env(SPARE_COLUMNS)] } {
  # the band between the bank rows' halos
  set band_low [$core yMin]
  set band_high [$core yMax]
  set middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
  foreach box $::spare_closed {
    lassign $box x1 y1 x2 y2
    if { $y2 <= $middle } {
      set band_low [expr { max($band_low, $y2) }]
    } elseif { $y1 >= $middle } {
      set band_high [expr { min($band_high, $y1) }]
    }
  }
  if { $band_low == [$core yMin] || $band_high == [$core yMax] } {
    utl::error FLW 923 "spares: no bank row below and above the middle of the core"
  }
  set column_edges [even_edges [$core xMin] [$core xMax] $::env(SPARE_COLUMNS)]
  set row_edges [lrange [even_edges [$core yMin] $band_low $::env(SPARE_END_ROWS)] 0 end-1]
  lappend row_edges {*}[even_edges $band_low $band_high $::env(SPARE_BAND_ROWS)]
  lappend row_edges {*}[lrange [even_edges $band_high [$core yMax] $::env(SPARE_END_ROWS)] 1 end]
} else {
  set column_edges {}
  for { set x [$core xMin] } { $x < [$core xMax] } { incr x $pitch } {
    lappend column_edges $x
  }
  lappend column_edges [expr { min($x, [$core xMax]) }]
  set row_edges {}
  for { set y [$core yMin] } { $y < [$core yMax] } { incr y $pitch } {
    lappend row_edges $y
  }
  lappend row_edges [expr { min($y, [$core yMax]) }]
}
set report_edges [open $::env(REPORTS_DIR)/spare_tiles.rpt w]
puts $report_edges "columns [lmap edge $column_edges { ord::dbu_to_microns $edge }]"
puts $report_edges "rows [lmap edge $row_edges { ord::dbu_to_microns $edge }]"
close $report_edges

# open points of each tile on a 5 um grid
set sites {}
for { set column 0 } { $column < [llength $column_edges] - 1 } { incr column } {
  for { set tile_row 0 } { $tile_row < [llength $row_edges] - 1 } { incr tile_row } {
    set x0 [lindex $column_edges $column]
    set x1 [lindex $column_edges [expr { $column + 1 }]]
    set y0 [lindex $row_edges $tile_row]
    set y1 [lindex $row_edges [expr { $tile_row + 1 }]]
    set points {}
    set samples 0
    for { set x [expr { $x0 + $step / 2 }] } { $x < $x1 } { incr x $step } {
      for { set y [expr { $y0 + $step / 2 }] } { $y < $y1 } { incr y $step } {
        incr samples
        if { [is_open $x $y] } {
          lappend points [list $x $y]
        }
      }
    }
    # A square tile that the core's edge cuts is judged on its whole area,
    # unless SPARE_EDGE_TILES = 1.
    if { ![info exists ::env(SPARE_COLUMNS)] && !([info exists ::env(SPARE_EDGE_TILES)] && $::env(SPARE_EDGE_TILES)) } {
      set samples [expr { ($pitch / $step) * ($pitch / $step) }]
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

# Clock pins of the level's own registers on the free clock, from the port
# through buffers and inverters of the clock's own phase. The tree builder
# moves clock gates by up to 500 um, so their pins are left out here, though
# a routed gate's pin counts toward the reach.
set free_pins {}
set tree [list [list $clock 0]]
for { set i 0 } { $i < [llength $tree] } { incr i } {
  lassign [lindex $tree $i] net inverted
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [string match "spare_*" [$inst getName]] } {
      continue
    }
    if { [regexp {^sg13g2_(buf|inv)_} $master -> kind] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend tree [list [$out getNet] [expr { $inverted ^ ($kind == "inv") }]]
        }
      }
    } elseif { !$inverted && [[$iterm getMTerm] getName] == "CLK" && [regexp {^sg13g2_s?dfrbp} $master] } {
      lappend free_pins [$iterm getBBox]
    }
  }
}
utl::info FLW 927 "spares: [llength $free_pins] clock pins of registers on the free clock"

# flops of each cluster
set flops_per_cluster 1
if { [info exists ::env(SPARE_FLOPS)] } {
  set flops_per_cluster $::env(SPARE_FLOPS)
}
if { $flops_per_cluster < 1 || $flops_per_cluster > 3 } {
  utl::error FLW 926 "spares: SPARE_FLOPS is $flops_per_cluster, not 1 to 3"
}
set flop_reach {}
if { [info exists ::env(SPARE_FLOP_REACH)] } {
  set flop_reach [expr { round($::env(SPARE_FLOP_REACH) * $dbu) }]
  if { [llength $free_pins] == 0 } {
    utl::error FLW 924 "spares: no register on the free clock"
  }
}
proc cluster_roles { roles flops } {
  set result {}
  foreach {role master_name} $roles {
    if { $role != "flop" } {
      lappend result $role $master_name
      continue
    }
    for { set i 1 } { $i <= $flops } { incr i } {
      lappend result [expr { $i == 1 ? "flop" : "flop$i" }] $master_name
    }
  }
  return $result
}

# Each cluster sits in two rows around its site, cells side by side. The
# detailed placer later moves them by a few microns at most.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set count 0
set flop_count 0
set gate_clusters {}
foreach site $sites {
  lassign $site tag x y
  set flops $flops_per_cluster
  if { $flop_reach != {} } {
    set nearest {}
    foreach box $free_pins {
      set distance [expr { abs([$box xCenter] - $x) + abs([$box yCenter] - $y) }]
      if { $nearest == {} || $distance < $nearest } {
        set nearest $distance
      }
    }
    if { $nearest > $flop_reach } {
      set flops 0
      lappend gate_clusters $tag
    }
  }
  set cluster [cluster_roles $roles $flops]
  set half_width 0
  foreach {role master_name} $cluster {
    set half_width [expr { $half_width + [[$db findMaster $master_name] getWidth] + $site_width }]
  }
  set half_width [expr { $half_width / 4 }]
  set low [odb::dbNet_create $block "spare_${tag}_lo"]
  set high [odb::dbNet_create $block "spare_${tag}_hi"]
  set row_bottom [expr { $::spare_core_y + (($y - $::spare_core_y) / $row_height) * $row_height }]
  set cursor(0) [expr { $x - $half_width }]
  set cursor(1) [expr { $x - $half_width }]
  set line 0
  foreach {role master_name} $cluster {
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
      flop - flop2 - flop3 {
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
    if { [string match "flop*" $role] } {
      incr flop_count
    } else {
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
  puts $report "cluster $tag [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [expr { $tag in $gate_clusters ? 0 : $flops_per_cluster }]"
}
close $report
utl::info FLW 922 "spares: [llength $sites] clusters, $count cells, $flop_count flops"
if { $flop_reach != {} } {
  utl::info FLW 925 "spares: [llength $gate_clusters] clusters beyond [ord::dbu_to_microns $flop_reach] um of a free-clock pin hold gates only"
}
