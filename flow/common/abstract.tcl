# Views of a block for its parent, one corner a session: with several
# corners loaded the fast view takes the slow clock-to-output times.
read_db $::env(ODB_FILE)
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# The driving cells name the slow library, which the view must not carry
# into the parent's other corners. They would also count the clock port's
# driver into every arc.
set source [open $::env(SDC_IN)]
set view [open $::env(VIEW_SDC) w]
foreach line [split [read $source] "\n"] {
  if { ![string match "set_driving_cell *" $line] } {
    puts $view $line
  }
}
close $source
close $view
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics: estimated on a placed block, extracted on a routed one
if { [info exists ::env(VIEW_SPEF)] } {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

set cell [[ord::get_db_block] getName]
write_timing_model -cell_name $cell -library_name [file rootname [file tail $::env(VIEW_LIB)]] $::env(VIEW_LIB)
if { [info exists ::env(VIEW_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
