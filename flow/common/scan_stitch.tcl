# Stitch the scan flops into SCAN_CHAINS chains by location, on the ports
# scan_in and scan_out from bit SCAN_FIRST_CHAIN up. The flops are cut into
# horizontal bands of equal count, one chain each. A chain runs west through
# the upper half of its band and back east through the lower half, in 20 um
# columns of alternating direction, so that both of its ends lie near the
# pins on the east edge.

source $::env(PROJECT_DIR)/flow/common/port_nets.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set first [expr { [info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0 }]
set ::scan_column [expr { 20 * $dbu }]

set flops {}
foreach inst [$block getInsts] {
  if { [string match {sg13g2_sdf*} [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
set length [expr { ($count + $chains - 1) / $chains }]
if { $length > $::env(SCAN_MAX_LENGTH) } {
  utl::error FLW 911 "scan: $count flops need chains of $length, over $::env(SCAN_MAX_LENGTH)"
}

proc snake { flops westward } {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set lane [expr { $westward ? -$x : $x }]
    lappend keyed [list $flop [expr { int(floor(double($lane) / $::scan_column)) }] $y]
  }
  set ordered {}
  set keyed [lsort -integer -index 1 $keyed]
  set lanes [lsort -integer -unique [lmap entry $keyed { lindex $entry 1 }]]
  set up 1
  foreach lane $lanes {
    set members [lsearch -all -inline -integer -index 1 $keyed $lane]
    set members [lsort -integer -index 2 [expr { $up ? "-increasing" : "-decreasing" }] $members]
    foreach entry $members {
      lappend ordered [lindex $entry 0]
    }
    set up [expr { !$up }]
  }
  return $ordered
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A buffer beside the flop, from the net to a new one. It is dont-touch, so
# that repair does not remove it again.
proc port_buffer { block net name net_name flop } {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  lassign [$flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block $net_name]
  [$buffer findITerm X] connect $out
  $buffer setDoNotTouch 1
  return $out
}

# An instance whose outputs no longer drive anything goes, and so do the
# drivers that fed only it.
proc remove_dead { inst } {
  if { [[$inst getMaster] isBlock] || [string match {sg13g2_sdf*} [[$inst getMaster] getName]] } {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set net [$iterm getNet]
      if { $net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
        return
      }
    } elseif { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" } {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      remove_dead [[lindex [$net getITerms] 0] getInst]
    }
  }
}

set flops [lsort -integer -index 2 -decreasing $flops]
set report {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set band [lrange $flops [expr { $chain * $count / $chains }] [expr { ($chain + 1) * $count / $chains - 1 }]]
  set half [expr { [llength $band] / 2 }]
  set order [concat [snake [lrange $band 0 [expr { $half - 1 }]] 1] [snake [lrange $band $half end] 0]]

  # the chain must not end on a synchronizer's first stage
  set last [lindex $order end]
  if { [string match $::env(SCAN_NOT_LAST) [[lindex $last 0] getName]] } {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
  }

  # scan_in and scan_out each get a buffer of their own, since the flow has
  # buffered the ports before the chains exist and the last Q also feeds logic
  set bit [expr { $first + $chain }]
  set previous [port_buffer $block [port_core_net [$block findBTerm "scan_in\[$bit\]"]] \
    "scan_in_buffer_$bit" "scan_in_net_$bit" [lindex $order 0 0]]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $previous
    set previous [pin_net $inst Q]
  }

  # scan_out takes the last Q in place of the constant that the RTL drives,
  # at the port or, where the port has a port buffer, at that buffer's input
  set port [$block findBTerm "scan_out\[$bit\]"]
  set sink $port
  set buffer [port_buffer_of $port]
  if { $buffer != "NULL" } {
    set sink [$buffer findITerm A]
    $buffer setDoNotTouch 0
  }
  set old [[$sink getNet] getName]
  set driver [[$sink getNet] getFirstOutput]
  $sink disconnect
  $sink connect [port_buffer $block $previous "scan_out_buffer_$bit" "scan_out_net_$bit" [lindex $order end 0]]
  if { $buffer != "NULL" } {
    $buffer setDoNotTouch 1
  }
  if { $driver != "NULL" } {
    remove_dead [$driver getInst]
  }
  set old [$block findNet $old]
  if { $old != "NULL" && [$old getBTermCount] == 0 && [$old getITermCount] == 0 } {
    odb::dbNet_destroy $old
  }
  lappend report "chain $bit: [llength $order] flops, first [[lindex $order 0 0] getName], last [[lindex $order end 0] getName]"
}

# the port buffers' supply pins, which the check after placement looks at
global_connect

set chain_file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach line $report {
  utl::info FLW 912 "scan $line"
  puts $chain_file $line
}
close $chain_file
