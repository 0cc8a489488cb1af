R07: the top to GDS and its first sign-off
==========================================

``loach_tmu`` was built from synthesis to GDS on the routed views of R06
(LEF, and Liberty for each corner written from the extracted partition with
one corner loaded). Each layout stage took under 5 s and the GDS merge 8 s.
The merged GDS holds the four partitions' own GDS.

The top's tree balances the partitions' clock pins against their views'
clock tree delays (1.10 to 1.63 ns at the slow corner), so the pins are
reached early, at about 0.6 ns, and the top's flops late, at about 2.1 ns.
Before global route, 1,529 antenna diodes were put beside the partitions'
inputs and beside every top gate that a partition output drives, since the
abstracts carry no antenna values. Global route left 44 tracks over the
adjusted capacity on 30 gcell edges, all with free tracks, and detailed
routing finished with no violation.

The first whole run failed three checks:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 10 s
           fail constant_output: 8 constant outputs not listed under [[allow]] what = "constant_output": m_axi_araddr[0], m_axi_araddr[1], m_axi_araddr[2], m_axi_araddr[3], m_axi_araddr[4] and 3 more
   FAIL  electrical   18 of 19 items passed, 66 s
           fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_in[16], scan_in[17], scan_in[18], scan_in[19], scan_in[20] and 3 more
   FAIL  gatesim      13 of 24 items passed, 72 s
           fail synth/test=workload: fails from seed3: %Error: tmu_pipe.sv:480: Assertion failed in loach_tmu_tb.dut.u_u_pipe1.fill_avoids_reads: 'assert' failed.
   PASS  drc          3 of 3 items passed, 683 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL loach_tmu (not signed off): 27 passed; failed: gatesim, structure, electrical; not applicable: frozen, rebuilt, faults, record

The low eight bits of ``m_axi_araddr`` are zero because every read fetches
a line of 256 bytes. They are now listed under ``[[allow]]`` with that
reason, beside ARLEN, ARSIZE and ARBURST.

The top's scan inputs, which the RTL leaves unread, reached the first flop
of each chain with no buffer. The partition passed the same item only
because hold repair had put a delay cell on its scan inputs. The scan stitch
now buffers ``scan_in`` as it buffers ``scan_out``.

The synthesized top failed every bench run from the third random start,
with the assertion ``fill_avoids_reads`` of ``u_pipe1``. The final netlist
passed from all four starts. The cause was in the check, not in the layout:
from a random start the partition's own reset synchronizer can read released
while its reset pin already holds reset, and the assertion was disabled by
the synchronized reset alone. Since commit 1576a1e the pipe's checks stay
off while either reset is asserted, and the run of R08 passes gatesim from
every start.

==============================  ==============
Figure                          first run
==============================  ==============
setup slack, slow, func         +0.773 ns
hold slack, fast, func          +0.054 ns
hold slack, slow, func          +0.207 ns
setup slack, slow, shift        +25.200 ns
clock skew, own registers       112 ps
clock slew at registers         68 ps
router violations, DRC, LVS     0, 0, pass
antenna violations              0
static IR drop                  0.064%
power, partitions included      57.4 mW (49.7 mW in the partitions)
cells of all levels             50,655
==============================  ==============

The drop is measured from the feed points at the die's west and east edges
to every pin of the top, against the share of 1.0%. DRC ran without the
kit's extra rules (``[decks] extra_rules = false``), which a release also
leaves out above 10,000 cells. The run took 11 min 27 s, of which DRC ends
683 s in.
