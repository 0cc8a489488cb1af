# spare flops out of reach back onto the free clock
# A metal change that uses a spare flop behind a quiet gate moves its clock pin
# to a free-clock pin nearby. Where no free-clock sink lies within
# SPARE_CLOCK_REACH, the flop stays on the free clock, because the tree will put
# no free pin closer than the sinks it serves.

set block [ord::get_db_block]
set port [$block findBTerm $::env(SPARE_CLOCK)]
if { $port == "NULL" || [$port getNet] == "NULL" } {
  utl::error FLW 961 "spare reach: no net on port $::env(SPARE_CLOCK)"
}
set free [$port getNet]
set reach [ord::microns_to_dbu $::env(SPARE_CLOCK_REACH)]

set sinks {}
foreach iterm [$free getITerms] {
  set inst [$iterm getInst]
  if { [string match "spare_*_flop" [$inst getName]] } {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [$inst getLocation] x y
  }
  lappend sinks [list $x $y]
}
if { [llength $sinks] == 0 } {
  utl::error FLW 962 "spare reach: the free clock has no sink"
}

set kept 0
set gated 0
set farthest 0
foreach inst [$block getInsts] {
  if { ![string match "spare_*_flop" [$inst getName]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if { [$clock_pin getNet] == $free } {
    continue
  }
  lassign [$clock_pin getAvgXY] found x y
  if { !$found } {
    lassign [$inst getLocation] x y
  }
  set nearest ""
  foreach sink $sinks {
    set distance [expr { abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y) }]
    if { $nearest == "" || $distance < $nearest } {
      set nearest $distance
    }
  }
  if { $nearest > $reach } {
    $clock_pin disconnect
    $clock_pin connect $free
    incr kept
  } else {
    set farthest [expr { max($farthest, $nearest) }]
    incr gated
  }
}
utl::info FLW 963 "spare reach: $gated flops stay gated, farthest [ord::dbu_to_microns $farthest] um from a free sink; $kept back on $::env(SPARE_CLOCK) beyond [ord::dbu_to_microns $reach] um"
