# Setup at the slow corner and hold at the fast one, on extracted parasitics,
# through the spare gates that the change uses and over the whole partition
define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

proc worst { delay corner args } {
  set slacks [lmap path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 {*}$args] {
    get_property $path slack
  }]
  if { [llength $slacks] == 0 } {
    return "-"
  }
  return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}

set gates {}
set spares [open $::env(SPARES_USED)]
foreach line [split [read $spares] "\n"] {
  if { [llength $line] > 1 && [lindex $line 1] in {sg13g2_mux2_1 sg13g2_and2_1} } {
    lappend gates [lindex $line 0]/X
  }
}
close $spares
if { [llength $gates] == 0 } {
  error "no changed gate in $::env(SPARES_USED)"
}
set through [get_pins $gates]

set report [open $::env(TIMING_REPORT) w]
puts $report "change_setup_slack_ns [worst max slow -through $through]"
puts $report "change_hold_slack_ns [worst min fast -through $through]"
puts $report "setup_slack_ns [worst max slow]"
puts $report "hold_slack_ns [worst min fast]"
close $report

report_checks -path_delay max -through $through -corner slow -digits 3 -fields {fanout cap slew} >> $::env(TIMING_REPORT)
report_checks -path_delay min -through $through -corner fast -digits 3 >> $::env(TIMING_REPORT)
