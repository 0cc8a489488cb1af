read_db $::env(ODB_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_STEM)_nominal.spef

# The kit's rules are nominal. The slow and fast corners take the spread of
# capacitance of its other rule sets, 12% up and down, as the SPEF's unit.
set nominal [open $::env(SPEF_STEM)_nominal.spef]
set text [read $nominal]
close $nominal
file delete $::env(SPEF_STEM)_nominal.spef
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  set scaled $text
  if { ![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled] } {
    utl::error FLW 941 "no capacitance unit in the extracted SPEF"
  }
  set spef [open $::env(SPEF_STEM)_$corner.spef w]
  puts -nonewline $spef $scaled
  close $spef
}
