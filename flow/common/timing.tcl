source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_SDC)
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
close [open $report w]

proc section { title } {
  set out [open $::env(TIMING_REPORT) a]
  puts $out "\n$title\n"
  close $out
}

# The flow's constraints leave scan_en free, so the function section holds
# the ports in TIMING_HELD low.
foreach mode {flow function} {
  if { $mode == "function" } {
    foreach port $::env(TIMING_HELD) {
      set_case_analysis 0 [get_ports $port]
    }
  }
  section "$mode: summary"
  report_worst_slack -max -digits 3 >> $report
  report_tns -max -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  section "$mode: worst setup endpoints, slow corner"
  report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $report
  section "$mode: worst setup paths, slow corner"
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} >> $report
}
section "function: worst hold endpoints, fast corner"
report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $report

foreach hook [expr { [info exists ::env(TIMING_HOOKS)] ? $::env(TIMING_HOOKS) : "" }] {
  source $hook
}
