R08: whole sign-off of both levels
==================================

``make signoff SIGNOFF_ARGS=--record`` after commit 1576a1e, with the fixes
of R06 and R07, and with the scan port buffers' supply pins connected as soon
as the chains are stitched (the check after global placement had found them
open). The target rebuilt both levels to GDS, ran a whole sign-off of
``tmu_pipe`` and then of ``loach_tmu``, and then the own checks. It took
20 min 20 s and exited 0. The partition's run ended 467 s in and the top's
600 s in, both on DRC.

.. code-block:: text

   SIGNOFF PASS tmu_pipe: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   PASS  drc          3 of 3 items passed, 600 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS loach_tmu: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat_timing: PASS setup +0.382 ns, hold +0.023 ns over 2 modes and 2 corners, see build/checks/flat_timing.txt
   ir_split: PASS VDD 0.02% + 0.06% = 0.09%, VSS 0.02% + 0.06% = 0.07%

``record`` is not applicable because the run wrote ``runs/signoff.csv``. A
second ``make signoff`` on the same layout, without ``--record``, rebuilt
nothing, compared the figures with that file and passed at both levels in
18 min 49 s. A copy of the working tree without any build output ran the
target in 20 min 50 s, built both levels from synthesis to GDS in 2 min 11 s
and gave the same figures.

Timing
------

Worst slack in ns, from sign-off's extraction with propagated clocks. TNS
is 0 everywhere. The flat columns come from the own check, which links the
top with the four partitions' netlists and reads every level's SPEF.

=====  ======  ========  =======  ========  =======  ========  =======
Mode   Corner  Partition          Top                Flat
-----  ------  -----------------  -----------------  -----------------
\              setup     hold     setup     hold     setup     hold
=====  ======  ========  =======  ========  =======  ========  =======
func   slow    +0.372    +0.215   +0.572    +0.221   +0.382    +0.123
func   typ     +1.005    +0.125   +1.578    +0.114   \-        \-
func   fast    +1.346    +0.070   +2.141    +0.054   +2.181    +0.023
shift  slow    +8.072    +0.272   +24.852   +0.221   +20.906   +0.123
shift  typ     +9.569    +0.154   +26.863   +0.114   \-        \-
shift  fast    +10.455   +0.086   +28.027   +0.054   +26.500   +0.023
=====  ======  ========  =======  ========  =======  ========  =======

The worst setup path, flat as alone, runs from an SRAM's clock through its
access to a bank output register (``u_banks.texel``). The worst hold path
is the top's own, from ``m_axi_rdata[126]`` into ``u_fill_bus.north_q``,
and reads 31 ps less flat than in the top's sign-off. The flat session reads
the flow's SPEF rather than sign-off's extraction, and its netlists leave
out the antenna diodes, whose pin loads are then missing. The difference was
not traced further.

Layout
------

==================================  ================  ================
Figure                              ``tmu_pipe``      ``loach_tmu``
==================================  ================  ================
clock buffers, levels               365, 8            564, 15
tree latency at the slow corner     1.09 to 1.29 ns   0.73 to 2.11 ns
skew of the registers (sign-off)    144 ps            141 ps
clock slew at registers, typical    64 ps             63 ps
hold buffers, tree + global route   448 + 49          47
global route overflow               0                 31 tracks on 20
                                                      edges, all free
antenna diodes, repair              37                5
antenna diodes, partition edges     \-                1,519
router violations, DRC, LVS         0, 0, pass        0, 0, pass
routed standard-cell area           235,808 um2       217,962 um2
utilization (core less macros)      50.54%            17.40%
power, typical, workload            12.29 mW          56.81 mW, 49.15
                                                      in the partitions
static IR drop, VDD                 0.022%            0.064%
cells of all levels                 \-                50,676
==================================  ================  ================

The top's latency spread is the partitions' insertion delay, which the tree
matches at their clock pins. Its skew figure counts only the top's own
registers. The drop of each level is measured at its own limit (2.0% and
1.0%), and the own check adds them per rail.

The partition's standard-cell area is 233,524 um2 at global placement,
with the tie cells and the synthesis buffers, 225,095 um2 after the repair
and detailed placement, 234,597 um2 after the tree and its repair, and
235,808 um2 routed. The 56% of the
specification would need 261,300 um2 in this outline, so the routed 50.54%
stands in ``signoff/pending``.

A stricter copy of the kit's antenna deck, which does not count a diode
that only a higher metal joins, found no marker in the merged GDS of the
top (9 min 29 s in KLayout).

Stage times
-----------

==========  ============  =============
Stage       ``tmu_pipe``  ``loach_tmu``
==========  ============  =============
synthesis   2.3 s         0.8 s
floorplan   3.1 s         3.7 s
global      2.7 s         3.4 s
placement
detailed    2.4 s         2.9 s
placement
clock tree  7.6 s         4.5 s
global      3.1 s         3.4 s
route
detailed    3.1 s         4.3 s
route
final       2.4 s         2.6 s
GDS merge   6.2 s         9.3 s
sign-off    about 8 min   about 10 min
==========  ============  =============

Not checked here: the kit's extra DRC rules at the top, which sign-off
leaves out above 10,000 cells as a release does, and metal density, for
which no fill was drawn.
