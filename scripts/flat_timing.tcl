# design, blocks first
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# The SPEF is read before and again after the constraints, because a load
# that the SDC sets later is timed wrongly until the parasitics are read anew.
proc read_parasitics {} {
  read_spef $::env(FLAT_SPEF)
  foreach {instance spef} $::env(FLAT_BLOCK_SPEF) {
    read_spef -path $instance $spef
  }
}
read_parasitics

# port reference
# The top's port budgets count from the mean clock arrival at the top's own
# registers. Flat, the sign-off helper's at_mean_arrival would average over
# the partitions' flops too and pick another register, so after any sourced
# file that defines it, it is replaced by one that leaves the blocks out.
namespace eval flat {
  variable blocks $::env(FLAT_BLOCKS)
  variable propagated $::env(FLAT_PROPAGATED)

  proc own_registers {clock} {
    variable blocks
    set pins {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
      if {[lindex [split [get_full_name $pin] /] 0] in $blocks} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
        continue
      }
      lappend pins $pin
    }
    return $pins
  }

  # midway between the early and late arrival of the rising edge
  proc arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set pattern "\\($clock \\^\\) r (\[-0-9.eE+]+):(\[-0-9.eE+]+)"
    if {![regexp $pattern $text -> early late]} {
      return {}
    }
    expr {($early + $late) / 2}
  }

  proc reference {clock} {
    variable propagated
    set name [get_name [get_clocks $clock]]
    if {!$propagated} {
      puts "FLAT reference $name none"
      return [list 0.0 [list -clock $name]]
    }
    set_propagated_clock [all_clocks]
    set times {}
    foreach pin [own_registers $name] {
      set time [arrival $pin $name]
      if {$time ne ""} {
        lappend times [list $time [get_full_name $pin] $pin]
      }
    }
    if {![llength $times]} {
      error "no register of the top is clocked by $name"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $times {lindex $entry 0}]] / [llength $times]}]
    set ranked {}
    foreach entry $times {
      lassign $entry time label pin
      lappend ranked [list [expr {abs($time - $mean)}] $label $pin]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset label pin
    puts [format "FLAT reference %s %s mean %.4f registers %d" $name $label $mean [llength $times]]
    return [list $mean [list -clock $name -reference_pin $pin]]
  }

  proc replace {args} {
    set own {
      at_mean_arrival {{clock} {lindex [::flat::reference $clock] 1}}
      mean_clock_arrival {{clock {corner ""}} {lindex [::flat::reference $clock] 0}}
    }
    dict for {command definition} $own {
      lassign $definition arguments body
      if {[info procs ::$command] ne "" && [info body ::$command] ne $body} {
        proc ::$command $arguments $body
        puts "FLAT replaced $command"
      }
    }
  }
}
trace add execution source leave ::flat::replace

# constraints as sign-off reads them
if { $::env(FLAT_PROPAGATED) } {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if { $::env(FLAT_PROPAGATED) } {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
read_parasitics

# summary
puts "FLAT setup"
report_worst_slack -max -digits 4
puts "FLAT hold"
report_worst_slack -min -digits 4
puts "FLAT tns"
report_tns -max -digits 4
report_tns -min -digits 4
puts "FLAT annotation"
report_parasitic_annotation

# An output left open, such as a spare gate's, has no net and so no
# parasitics, and neither has a net that the output alone is on, such as the
# tie-high net of a spare cluster without flops. The unannotated drivers are
# split into open and connected ones, and only connected ones count as
# missing parasitics.
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
set open 0
set connected {}
foreach line [split $listing "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $pin] == 1 && ([llength $net] == 0 || ([llength [get_pins -quiet -of_objects $net]] == 1
                                                      && [llength [get_ports -quiet -of_objects $net]] == 0))} {
    incr open
  } else {
    lappend connected $name
  }
}
puts "FLAT unannotated open $open connected [llength $connected]"
foreach name [lrange $connected 0 9] {
  puts "FLAT unannotated pin $name"
}
puts "FLAT end"

# worst paths, and those across the partition boundary
puts "FLAT paths worst setup"
report_checks -path_delay max -digits 4
puts "FLAT paths worst hold"
report_checks -path_delay min -digits 4

set boundary {}
foreach block $::env(FLAT_BLOCKS) {
  set boundary [concat $boundary [get_pins $block/*]]
}
puts "FLAT boundary pins [llength $boundary]"
puts "FLAT paths crossing setup"
report_checks -path_delay max -through $boundary -group_path_count 3 -digits 4
puts "FLAT paths crossing hold"
report_checks -path_delay min -through $boundary -group_path_count 3 -digits 4
puts "FLAT paths end"
