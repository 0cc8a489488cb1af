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

if { $::env(FLAT_PROPAGATED) } {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if { $::env(FLAT_PROPAGATED) } {
  set_propagated_clock [all_clocks]
}
read_parasitics

# summary
puts "FLAT setup"
report_worst_slack -max -digits 4
puts "FLAT hold"
report_worst_slack -min -digits 4
puts "FLAT tns"
report_tns -max -digits 4
report_tns -min -digits 4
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
