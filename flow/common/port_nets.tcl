# The net on the core side of a port. A port that the port buffer step has
# buffered drives, or is driven by, one buffer named port_buffer_*, and the
# logic sits on that buffer's other net. Any other port's own net is its
# core side. Steps that join logic to a port (scan stitching, spares) take
# the core side, so that the buffer stays the port's only load or driver.

proc port_buffer_of { bterm } {
  set net [$bterm getNet]
  if { $net == "NULL" || [llength [$net getITerms]] != 1 } {
    return "NULL"
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if { ![string match "port_buffer_*" [$inst getName]] } {
    return "NULL"
  }
  return $inst
}

proc port_core_net { bterm } {
  set buffer [port_buffer_of $bterm]
  if { $buffer == "NULL" } {
    return [$bterm getNet]
  }
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] && [$bterm getIoType] == "OUTPUT" } {
      return [$iterm getNet]
    }
    if { [$iterm isOutputSignal] && [$bterm getIoType] == "INPUT" } {
      return [$iterm getNet]
    }
  }
  utl::error FLW 951 "[$buffer getName] has no core-side net for port [$bterm getName]"
}
