# timing model of a level at one corner, one corner a session, since with
# several loaded the fast model takes the slow clock-to-output times
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)
read_spef $::env(VIEW_SPEF)

# The driving cells would count the clock port's driver into every arc.
set source [open $::env(VIEW_SDC_IN)]
set view [open $::env(VIEW_SDC) w]
foreach line [split [read $source] "\n"] {
  if { ![string match "set_driving_cell *" $line] } {
    puts $view $line
  }
}
close $source
close $view
read_sdc $::env(VIEW_SDC)

write_timing_model -cell_name $::env(VIEW_TOP) -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)
