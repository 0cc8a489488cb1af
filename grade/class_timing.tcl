# Worst paths of a routed or placed level at one corner, one line a
# endpoint: check, slack, startpoint and endpoint, for grade/classes.py to
# sort by class. The constraints are read as sign-off reads them, with
# scan_en held low in function.
set ::env(SIGNOFF_MODE) func
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
# port delays count from the registers' mean clock arrival once the tree is built
if { [info exists ::env(SPEF_FILE)] } {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if { [info exists ::env(SPEF_FILE)] } {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

proc pin_name { pin } {
  if { [get_property $pin is_port] } {
    return [get_full_name $pin]
  }
  return [get_full_name $pin]
}

set out [open $::env(PATHS_FILE) w]
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count $::env(PATH_COUNT) \
    -endpoint_path_count 1 -slack_max $::env(SLACK_MAX)]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%s\t%.4f\t%s\t%s" $check [get_property $path slack] $start $end]
  }
}
close $out
