# port buffers as in B0, then the clock's own buffer at its pin
set signal_skip $::env(PORT_BUFFER_SKIP)
set ::env(PORT_BUFFER_SKIP) [concat $signal_skip clk]
source $::env(PROJECT_DIR)/flow/loach_tmu_b0/port_buffers.tcl
file rename -force $::env(REPORTS_DIR)/port_buffers.rpt $::env(REPORTS_DIR)/port_buffers_signals.rpt

# The clock pin drives one strong buffer beside it, and the tree starts at
# that buffer's output. With the tree's root 117 um from the pin, the top's
# timing model read the driving cell about 3.7 ps late through the wire.
set others {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getName] != "clk" } {
    lappend others [$bterm getName]
  }
}
set ::env(PORT_BUFFER_SKIP) $others
set ::env(PORT_BUFFER_INPUT) $::env(CLOCK_PORT_BUFFER)
source $::env(PROJECT_DIR)/flow/loach_tmu_b0/port_buffers.tcl
file rename -force $::env(REPORTS_DIR)/port_buffers.rpt $::env(REPORTS_DIR)/port_buffers_clock.rpt
set ::env(PORT_BUFFER_SKIP) $signal_skip
