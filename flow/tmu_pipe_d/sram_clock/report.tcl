# Each bank's clock lead over its address register and capture flops, its
# read path and the paths into its pins, in function mode with propagated
# clocks at one corner a session, appended to TIMING_REPORT.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# The driving cells name the slow library, which the fast session lacks. The
# bank paths run between registers and macro pins, so no port driver is on them.
set source [open $::env(SDC_FILE)]
set sdc [open $::env(TIMING_REPORT).sdc w]
foreach line [split [read $source] "\n"] {
  if { ![string match "set_driving_cell *" $line] } {
    puts $sdc $line
  }
}
close $source
close $sdc
read_sdc $::env(TIMING_REPORT).sdc
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl

# extracted parasitics on a routed level, estimates on a placed one
if { [info exists ::env(SPEF)] } {
  read_spef $::env(SPEF)
  set wires "extracted parasitics"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}

# the least slack over the path groups
proc worst { delay args } {
  set least ""
  foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if { [string is double -strict $slack] && ($least == "" || $slack < $least) } {
      set least $slack
    }
  }
  if { $least == "" } {
    utl::error FLW 990 "sram timing: no $delay path with a slack for $args"
  }
  return $least
}

proc arrival { pin } {
  set value [get_property $pin arrival_max_rise]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    utl::error FLW 993 "sram timing: no clock arrival at [get_full_name $pin]"
  }
  return $value
}

set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == $::env(SRAM_MASTER) } {
    lappend banks [$inst getName]
  }
}
if { [llength $banks] != 4 } {
  utl::error FLW 992 "sram timing: expected 4 instances of $::env(SRAM_MASTER), found [llength $banks]"
}

set report [open $::env(TIMING_REPORT) a]
puts $report "$::env(CORNER) corner, [file tail $::env(ODB_FILE)], $wires"
puts $report [format "%-36s %6s %6s %7s %7s %7s %7s %7s %7s %7s %7s %6s %6s" bank A_CLK lead \
  read_s read_h addr_s addr_h data_s data_h ctrl_s ctrl_h slew cells]
set failed 0
set short {}
foreach name [lsort $banks] {
  # the address register and the capture flops
  set registers [get_fanin -to [get_pins $name/A_ADDR*] -flat -startpoints_only]
  foreach end [get_fanout -from [get_pins $name/A_DOUT*] -flat -endpoints_only] {
    foreach pin [get_pins -of_objects [get_cells -of_objects $end]] {
      if { [get_property $pin lib_pin_name] == "CLK" } {
        lappend registers $pin
      }
    }
  }
  set sum 0.0
  foreach pin $registers {
    set sum [expr { $sum + [arrival $pin] }]
  }
  set clock_pin [get_pins $name/A_CLK]
  set time [arrival $clock_pin]
  set row [list $name $time [expr { $sum / [llength $registers] - $time }]]

  lappend row [worst max -through [get_pins $name/A_DOUT*]] [worst min -through [get_pins $name/A_DOUT*]]
  foreach pins [list "$name/A_ADDR*" "$name/A_DIN*" [list $name/A_MEN $name/A_WEN $name/A_REN]] {
    lappend row [worst max -to [get_pins $pins]] [worst min -to [get_pins $pins]]
  }
  lappend row [expr { 1000 * [get_property $clock_pin slew_max_rise] }]

  # loads on the read data nets other than a capture flop's D pin
  set cells 0
  foreach pin [get_pins $name/A_DOUT*] {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set master [get_property [get_cells -of_objects $load] ref_name]
      if { [get_property $load lib_pin_name] != "D" || ![string match "sg13g2_sdf*" $master] } {
        incr cells
      }
    }
  }
  lappend row $cells
  puts $report [format "%-36s %6.3f %6.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %6.0f %6d" {*}$row]
  if { $cells > 0 || ($::env(CORNER) == "slow" && [info exists ::env(READ_MARGIN)] && [lindex $row 3] < $::env(READ_MARGIN)) } {
    lappend short $name
  }
  foreach slack [lrange $row 3 end-1] {
    if { $slack < 0 } {
      incr failed
    }
  }
}
puts $report [format "level: setup %.3f ns, hold %.3f ns; %d bank paths with negative slack" \
  [worst max] [worst min] $failed]
if { [info exists ::env(READ_MARGIN)] && $::env(CORNER) == "slow" } {
  puts $report [format "read paths under %.3f ns or through a cell: %s\n" $::env(READ_MARGIN) [expr { $short == {} ? "none" : $short }]]
} else {
  puts $report ""
}
close $report
if { [info exists ::env(READ_MARGIN)] && ($failed > 0 || $short != {}) } {
  utl::error FLW 994 "sram timing: $failed bank paths with negative slack, read paths short at $short"
}
