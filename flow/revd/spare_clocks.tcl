# spare flops onto quiet gated branches
# Each spare flop moves from the free clock to the output of the nearest gate
# of SPARE_CLOCK_GATES, so that its clock pin toggles only when that gate
# opens. The flops named in SPARE_FREE_FLOPS stay on the free clock and
# become sinks of its tree, because no register of the level's own lies
# within the spare reach of them.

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

set free {}
if { [info exists ::env(SPARE_FREE_FLOPS)] && $::env(SPARE_FREE_FLOPS) != "" } {
  set list [open $::env(SPARE_FREE_FLOPS)]
  foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if { $line == "" || [string index $line 0] == "#" } {
      continue
    }
    if { [$block findInst $line] == "NULL" } {
      utl::error FLW 954 "spare clocks: $line of $::env(SPARE_FREE_FLOPS) is no instance"
    }
    lappend free $line
  }
  close $list
}

set moved 0
set kept 0
set longest 0
foreach inst [$block getInsts] {
  if { ![regexp {^spare_c\d+r\d+_flop\d?$} [$inst getName]] } {
    continue
  }
  if { [$inst getName] in $free } {
    incr kept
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
utl::info FLW 953 "spare clocks: $moved flops on [llength $gates] gated branches, farthest [ord::dbu_to_microns $longest] um from its gate, $kept on the free clock"
