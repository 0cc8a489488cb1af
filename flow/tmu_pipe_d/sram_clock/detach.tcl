# banks off the clock while the register tree is built
set block [ord::get_db_block]
set clock [[$block findBTerm clk] getNet]
set detached 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(SRAM_MASTER) } {
    continue
  }
  set pin [$inst findITerm A_CLK]
  if { [$pin getNet] != $clock } {
    utl::error FLW 980 "sram clock: [$inst getName]/A_CLK is not on the net of port clk"
  }
  $pin disconnect
  incr detached
}
if { $detached != 4 } {
  utl::error FLW 981 "sram clock: expected 4 instances of $::env(SRAM_MASTER), found $detached"
}
utl::info FLW 982 "sram clock: $detached banks left out of the tree"
