# Clock arrival at every register, clock gate and macro clock pin of a routed
# level, at one corner a session, for the spare reach.
foreach lef $::env(ARRIVAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(ARRIVAL_LIBS) {
  read_liberty $lib
}
read_def $::env(ARRIVAL_DEF)

# The flow's constraints name the slow library in set_driving_cell, which a
# fast session lacks, so the option is dropped and the cell found by name.
set source [open $::env(ARRIVAL_SDC)]
set text [read $source]
close $source
regsub -all -line {^(set_driving_cell .*)-library \S+ } $text {\1} text
set sdc [open $::env(ARRIVAL_OUT).sdc w]
puts -nonewline $sdc $text
close $sdc
read_sdc $::env(ARRIVAL_OUT).sdc
set_propagated_clock [all_clocks]
read_spef $::env(ARRIVAL_SPEF)

# An open output, such as a spare gate's, drives no load and has no
# parasitics. Any other driver without them means that the SPEF is not this
# layout's.
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $listing "\n"] {
  set name [string trim $line]
  if { $name eq "" || [string match "Found *" $name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [get_nets -quiet -of_objects $pin]
  if { [llength $pin] != 1 || ($net ne "NULL" && [llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1) } {
    lappend missing $name
  }
}
if { [llength $missing] } {
  error "[llength $missing] connected drivers without parasitics in $::env(ARRIVAL_SPEF), first [lindex $missing 0]"
}

set clock [get_clocks -quiet $::env(ARRIVAL_CLOCK)]
if { [llength $clock] != 1 } {
  error "the constraints define no clock $::env(ARRIVAL_CLOCK)"
}
set clock [get_name $clock]

# pins by kind
set pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { [get_property $cell is_macro] || [get_property $cell is_memory] } {
    lappend pins [list macro $pin]
  } else {
    lappend pins [list register $pin]
  }
}
foreach cell [get_cells -hierarchical -filter "is_clock_gate"] {
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin lib_pin_name] eq "CLK" } {
      lappend pins [list gate $pin]
    }
  }
}

# Each pin's rising edge, which clocks every register and gate of the kit,
# comes from the clock's rising edge on a net of its own phase and from the
# falling edge on an inverted one.
set out [open $::env(ARRIVAL_OUT).tmp w]
puts $out "corner $::env(ARRIVAL_CORNER)"
puts $out "design [current_design]"
puts $out "clock $clock"
set count 0
foreach entry $pins {
  lassign $entry kind pin
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set found "none"
  foreach {edge escaped} {^ \\^ v v} {
    set pattern "\\($clock $escaped\\) r (-?\[0-9]\[0-9.eE+-]*):(-?\[0-9]\[0-9.eE+-]*)"
    if { [regexp $pattern $text -> early late] } {
      set found "$edge $early $late"
      break
    }
  }
  puts $out "pin $kind [get_full_name $pin] $found"
  incr count
}
puts $out "end $count"
close $out
file rename -force $::env(ARRIVAL_OUT).tmp $::env(ARRIVAL_OUT)
puts "clock arrival: $count pins at the $::env(ARRIVAL_CORNER) corner in $::env(ARRIVAL_OUT)"
