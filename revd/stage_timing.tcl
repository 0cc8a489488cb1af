foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
if { [info exists ::env(TIMING_DB)] } {
  read_db $::env(TIMING_DB)
} else {
  read_verilog $::env(TIMING_NETLIST)
  link_design tmu_pipe
}
read_sdc $::env(TIMING_SDC)

# a placed database gets its wires from placement, still on ideal clocks
if { [info exists ::env(TIMING_DB)] } {
  source $::env(TIMING_RC)
  estimate_parasitics -placement
}

# a routed netlist comes with its parasitics and its clock tree
if { [info exists ::env(TIMING_SPEF)] } {
  read_spef $::env(TIMING_SPEF)
  set_propagated_clock [all_clocks]
}

# A synthesized netlist keeps the RTL's names with the hierarchy flattened into
# them, so registers are found by their full names.
proc cells_named {pattern} {
  set found {}
  foreach cell [get_cells *] {
    if { [string match $pattern [get_full_name $cell]] } {
      lappend found $cell
    }
  }
  if { [llength $found] == 0 } {
    error "no cell matches $pattern"
  }
  return $found
}

proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    lappend pins {*}[get_pins -of_objects $cell -filter "direction == input && (name == D || name == GATE)"]
  }
  if { [llength $pins] == 0 } {
    error "no data pin on [get_full_name [lindex $cells 0]] and the rest"
  }
  return $pins
}

# tag stage endpoints
set groups [dict create]
dict set groups tag_address [data_pins [cells_named {u_tags.address*}]]
dict set groups tag_side [data_pins [concat [cells_named {u_tags.err*}] [cells_named {u_tags.weight_out*}] \
  [cells_named {u_tags.info_out*}]]]
dict set groups tag_lines [data_pins [cells_named {u_tags.g_line*.*_q*}]]
dict set groups tag_gates [data_pins [cells_named {u_tags.*u_*gate*}]]
dict set groups line_state [data_pins [concat [cells_named {u_tags.line_valid*}] [cells_named {u_tags.line_err*}]]]
dict set groups miss_request [data_pins [concat [cells_named {u_miss.miss_*}] [cells_named {u_miss.request_open*}] \
  [cells_named {u_miss.pointer*}] [cells_named {u_miss.fill_slot*}]]]
dict set groups stage_valid [data_pins [concat [cells_named {tag_valid*}] [cells_named {lookup_valid*}] \
  [cells_named {address_valid*}] [cells_named {clamp_valid*}]]]

proc path_line {label path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [format "%-14s %8.3f  %s -> %s" $label [get_property $path slack] $start $end]
}

set lines {}
dict for {label pins} $groups {
  set paths [find_timing_paths -to $pins -path_delay max]
  if { [llength $paths] == 0 } {
    error "no timed path into $label"
  }
  lappend lines [path_line $label [lindex $paths 0]]
}

# The worst register path is the macro's read into the capture flops, which
# the clock tree pays for, so the worst path of the logic is given beside it.
set paths [find_timing_paths -path_group clk -path_delay max -group_path_count 1000 -endpoint_path_count 1]
if { [llength $paths] == 0 } {
  error "no timed register path"
}
lappend lines [path_line worst_setup [lindex $paths 0]]
foreach path $paths {
  if { ![string match {u_banks.texel*} [get_full_name [get_property $path endpoint]]] } {
    lappend lines [path_line worst_logic $path]
    break
  }
}

# recovery of the reset net, which synthesis leaves unbuffered
set paths [find_timing_paths -path_group asynchronous -path_delay max]
if { [llength $paths] > 0 } {
  lappend lines [path_line worst_recovery [lindex $paths 0]]
}

# the report is written only once every figure is found
set report [open $::env(TIMING_REPORT) w]
puts $report [join $lines "\n"]
close $report

report_checks -to [dict get $groups tag_address] -path_delay max -fields {fanout cap slew} -digits 3
report_checks -to [dict get $groups tag_lines] -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_group clk -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 3
report_checks -path_group clk -path_delay max -fields {fanout cap slew} -digits 3
