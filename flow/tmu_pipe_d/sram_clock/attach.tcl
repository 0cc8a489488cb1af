# Each bank's A_CLK gets a branch of its own off the free-running tree, timed
# to lead its address register and capture flops by SRAM_CLOCK_LEAD. The
# branch starts with a driver beside the tree net, a buffer on a net of the
# clock's own phase and an inverter on an inverted one since the tree mixes
# both, and ends with a cell of SRAM_CLOCK_TRIM beside the pin. Every net of
# the free-running tree is tried with every trim cell, and the closest lead
# is kept. The free-running tree is short, because most registers sit behind
# clock gates, so its nets alone are too few to reach the lead.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead $::env(SRAM_CLOCK_LEAD)
set tolerance 0.1
set drivers [list [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] [[ord::get_db] findMaster $::env(SRAM_CLOCK_INVERTER)]]
set trims {}
foreach name $::env(SRAM_CLOCK_TRIM) {
  lappend trims [[ord::get_db] findMaster $name]
}
set pin_halo [expr { round($::env(SRAM_PIN_HALO) * $dbu) }]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set clock [[$block findBTerm clk] getNet]

proc arrival { pin { edge rise } } {
  set value [get_property $pin arrival_max_$edge]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    utl::error FLW 983 "sram clock: no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [arrival $pin] }]
  }
  return [expr { $sum / [llength $pins] }]
}

proc clock_pin { cell } {
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin lib_pin_name] == "CLK" } {
      return $pin
    }
  }
  utl::error FLW 988 "sram clock: [get_full_name $cell] has no CLK pin"
}

# clock pins of a bank's address register and capture flops
proc bank_registers { name } {
  set registers [get_fanin -to [get_pins $name/A_ADDR*] -flat -startpoints_only]
  foreach end [get_fanout -from [get_pins $name/A_DOUT*] -flat -endpoints_only] {
    lappend registers [clock_pin [get_cells -of_objects $end]]
  }
  return $registers
}

proc place_driver { master name x y input output } {
  set driver [odb::dbInst_create [ord::get_db_block] $master $name]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $input
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $output
    }
  }
  return $driver
}

# nets of the free-running tree, from the port through buffers and inverters
set tree [list [list $clock 0]]
for { set i 0 } { $i < [llength $tree] } { incr i } {
  lassign [lindex $tree $i] net inverted
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} $master -> kind] } {
      continue
    }
    foreach out [$inst getITerms] {
      if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
        lappend tree [list [$out getNet] [expr { $inverted ^ ($kind == "inv") }]]
      }
    }
  }
}

# arrival of the clock's rising edge at each net's driver, and its place
estimate_parasitics -placement
set sources {}
foreach entry $tree {
  lassign $entry net inverted
  if { $net == $clock } {
    set box [[$block findBTerm clk] getBBox]
    lappend sources [list $net 0 0.0 [$box xCenter] [$box yCenter]]
  } else {
    set driver [$net getFirstOutput]
    set box [[$driver getInst] getBBox]
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set time [arrival $pin [expr { $inverted ? "fall" : "rise" }]]
    lappend sources [list $net $inverted $time [$box xCenter] [$box yCenter]]
  }
}
utl::info FLW 984 "sram clock: [llength $sources] nets in the free-running tree"

set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(SRAM_MASTER) } {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lsort -index 0 $banks]

set report [open $::env(REPORTS_DIR)/sram_clock.rpt w]
puts $report [format "%-36s %9s %9s %9s %9s  %s" bank registers target A_CLK lead "tree net, driver, trim"]
set index 0
foreach entry $banks {
  lassign $entry name bank

  set registers [bank_registers $name]
  if { [llength $registers] < 41 } {
    utl::error FLW 985 "sram clock: $name has [llength $registers] address and capture registers, expected at least 41"
  }
  set target [expr { [mean_arrival $registers] - $lead }]

  # the trim cell beside the pin, just outside the pin halo
  set pin [$bank findITerm A_CLK]
  set x [[$pin getBBox] xCenter]
  if { [$bank getOrient] == "R0" } {
    set y [expr { [[$bank getBBox] yMin] - $pin_halo - 2 * $row }]
  } else {
    set y [expr { [[$bank getBBox] yMax] + $pin_halo + $row }]
  }
  set bank_clock [odb::dbNet_create $block "sram_clock_$index"]
  set branch [odb::dbNet_create $block "sram_clock_branch_$index"]
  foreach net [list $bank_clock $branch] {
    $net setSigType CLOCK
  }
  $pin connect $bank_clock

  set best {}
  foreach source $sources {
    lassign $source net inverted time source_x source_y
    set driver [place_driver [lindex $drivers $inverted] "sram_clock_driver_$index" $source_x $source_y $net $branch]
    foreach trim $trims {
      set cell [place_driver $trim "sram_clock_trim_$index" $x $y $branch $bank_clock]
      estimate_parasitics -placement
      set error [expr { abs([arrival [get_pins $name/A_CLK]] - $target) }]
      if { $best == {} || $error < [lindex $best 0] } {
        set best [list $error $source $trim]
      }
      odb::dbInst_destroy $cell
    }
    odb::dbInst_destroy $driver
  }
  lassign $best error source trim
  lassign $source net inverted time source_x source_y
  set driver [place_driver [lindex $drivers $inverted] "sram_clock_driver_$index" $source_x $source_y $net $branch]
  set cell [place_driver $trim "sram_clock_trim_$index" $x $y $branch $bank_clock]
  foreach object [list $driver $cell $branch $bank_clock] {
    $object setDoNotTouch 1
  }
  incr index
}

# leads with every bank in place
estimate_parasitics -placement
set failed {}
foreach entry $banks {
  lassign $entry name bank
  set registers [bank_registers $name]
  set reference [mean_arrival $registers]
  set time [arrival [get_pins $name/A_CLK]]
  set measured [expr { $reference - $time }]
  set trim [[[[$bank findITerm A_CLK] getNet] getFirstOutput] getInst]
  set driver [[[[$trim findITerm A] getNet] getFirstOutput] getInst]
  set source_net "[[[$driver findITerm A] getNet] getName], [[$driver getMaster] getName], [[$trim getMaster] getName]"
  puts $report [format "%-36s %9.3f %9.3f %9.3f %9.3f  %s" $name $reference [expr { $reference - $lead }] $time $measured $source_net]
  utl::info FLW 986 [format "sram clock: %s at %.3f ns, %.3f ns ahead of its %d registers" $name $time $measured [llength $registers]]
  if { abs($measured - $lead) > $tolerance } {
    lappend failed $name
  }
}
close $report
if { [llength $failed] > 0 } {
  utl::error FLW 987 "sram clock: lead off $lead ns by over $tolerance ns at $failed"
}
