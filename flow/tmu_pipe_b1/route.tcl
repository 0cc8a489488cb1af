# Scratch session: B0's routed partition with B1's edit, where every net that
# the edit leaves alone becomes special, its wires and vias turned into
# special shapes, so that the router takes them as fixed and routes only the
# changed nets. Only the changed nets' wiring is kept from this session.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/tmu_pipe_b1/edit.tcl

set changed {}
foreach net $::eco_changed {
  dict set changed [$net getName] 1
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# held nets as special shapes
set held 0
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $changed [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while { [$iterator next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::info ECO 41 "route: $held nets held as $shapes special shapes, [dict size $changed] nets to route"

# the changed nets below Metal5, which then changes only where B0 had them
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -congestion_report_file $::env(STEP_DIR)/congestion.rpt
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(ECO_TOP_LAYER) \
  -output_drc $::env(STEP_DIR)/route_drc.rpt -verbose 0
check_antennas -report_file $::env(STEP_DIR)/antenna.rpt

set names [open $::env(STEP_DIR)/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $names $name
}
close $names
set spares [open $::env(STEP_DIR)/spares_used.txt w]
foreach line $::eco_report {
  puts $spares $line
}
close $spares
# The held shapes go before the DEF is written, since some patches are odd
# in both directions and a special wire cannot carry them.
foreach net [$block getNets] {
  if { [$net isSpecial] && ![dict exists $changed [$net getName]] && [$net getSigType] ni {POWER GROUND} } {
    $net destroySWires
    $net clearSpecial
  }
}
write_def $::env(STEP_DIR)/routed.def
