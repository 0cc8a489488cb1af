set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(NUM_CORES)

# libraries, standard cells first for the units
read_liberty {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# Registers keep their names and polarity, and none is merged or dropped as
# constant, so that sign-off's RTL check and the scan stitch see the RTL's
# flops one for one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set rtl_options {}
foreach dir $::env(SYNTH_INCLUDES) {
  lappend rtl_options -include $dir
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl -top $top {*}$rtl_options {*}$::env(SYNTH_FILES)

# the constraints may source sign-off's helper from SYNTH_SDC_DIRS
set sdc_dirs {}
foreach dir $::env(SYNTH_SDC_DIRS) {
  lappend sdc_dirs -read_dir $dir
}
read_sdc {*}$sdc_dirs $::env(SYNTH_SDC)

synthesize -stages $out/stages

write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -group_path_count 20 -format end > $out/paths.txt

# figures for the outline and the cell counts
set cells 0
set buffers 0
set registers 0
set cell_area 0.0
set macro_area 0.0
set flops {}
foreach cell [get_cells *] {
  set area [get_property $cell area]
  if { [get_property $cell is_macro] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + $area }]
  if { [get_property $cell is_buffer] } {
    incr buffers
  }
  set master [get_property $cell ref_name]
  if { [string match {*_df*} $master] } {
    incr registers
    dict incr flops $master
  }
}
set figures [open $out/figures.txt w]
puts $figures "cells $cells"
puts $figures "cells_without_buffers [expr { $cells - $buffers }]"
puts $figures "registers $registers"
puts $figures "cell_area_um2 [format %.1f $cell_area]"
puts $figures "macro_area_um2 [format %.1f $macro_area]"
dict for {master count} $flops {
  puts $figures "flops $master $count"
}
close $figures
