# The ports in REMOVED_PORTS leave the netlist, whose nets stay inside, for
# an equivalence check against an RTL reference that lacks them too.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
foreach pattern $::env(REMOVED_PORTS) {
  foreach bterm [$block getBTerms] {
    if { [string match "$pattern\\\[*\\\]" [$bterm getName]] || [$bterm getName] == $pattern } {
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog $::env(VERILOG_FILE)
