# spare flops onto quiet gated branches
# Each spare flop moves from the free clock to the output of the nearest gate
# of SPARE_CLOCK_GATES, so that its clock pin toggles only when that gate
# opens. The gate's scan enable keeps it shifting. A metal change that uses
# the flop moves its clock pin back to a free-clock leaf within reach.

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  foreach pattern $::env(SPARE_CLOCK_GATES) {
    if { [string match $pattern [$inst getName]] } {
      set gclk [[$inst findITerm GCLK] getNet]
      if { $gclk == "NULL" } {
        utl::error FLW 951 "spare clocks: gate [$inst getName] drives no net"
      }
      lassign [$inst getLocation] x y
      lappend gates [list $x $y $gclk [$inst getName]]
      break
    }
  }
}
if { [llength $gates] == 0 } {
  utl::error FLW 952 "spare clocks: no gate matches SPARE_CLOCK_GATES"
}

set moved 0
set longest 0
foreach inst [$block getInsts] {
  if { ![string match "spare_*_flop" [$inst getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  foreach gate $gates {
    set distance [expr { abs([lindex $gate 0] - $x) + abs([lindex $gate 1] - $y) }]
    if { $best == "" || $distance < [lindex $best 0] } {
      set best [list $distance {*}$gate]
    }
  }
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [lindex $best 3]
  set longest [expr { max($longest, [lindex $best 0]) }]
  incr moved
}
utl::info FLW 953 "spare clocks: $moved flops on [llength $gates] gated branches, farthest [ord::dbu_to_microns $longest] um from its gate"
