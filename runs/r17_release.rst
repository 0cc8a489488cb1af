R17: release 1.1, the released designs and the 150 MHz grade from a clean checkout
==================================================================================

Commit 423e820 was cloned into an empty folder beside the project's own,
with an empty build folder, on a machine with 15 cores and the flow at 4
threads a stage. ``make signoff SIGNOFF_ARGS=--record`` rebuilt the
released designs, signed off their four configurations and ran the own
checks on both assemblies, then laid out both levels of the 150 MHz grade,
signed off ``tmu_pipe_150`` and ``loach_tmu_150`` and ran the own checks on
the grade's assembly. It took 46 min 48 s and left no failure mark. Every
final DEF of the released designs is byte for byte the one of run R15, and
both of the grade's are those of run R16. ``runs/signoff.csv`` gained the
grade's 40 rows and kept the others, and was committed as b932cb2.

.. code-block:: text

   SIGNOFF PASS tmu_pipe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS loach_tmu: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS tmu_pipe_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS loach_tmu_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS tmu_pipe_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS loach_tmu_150: 31 passed; not applicable: rebuilt, faults, record
   flat_timing: PASS setup +0.366 ns, hold +0.054 ns over 2 modes and 2 corners, see build/checks/flat_timing.txt
   flat_timing: PASS setup +0.259 ns, hold +0.051 ns over 2 modes and 2 corners, see build/checks/eco/flat_timing.txt
   flat_timing: PASS setup +0.138 ns, hold +0.012 ns over 2 modes and 2 corners, see build/checks/grade/flat_timing.txt
   scan_shift: PASS loach_tmu: 24 chains, 9609 scan flops, lengths 301 to 450
   ir_split: PASS VDD 0.02% + 0.07% = 0.09%, VSS 0.02% + 0.06% = 0.08%

The clone was then brought to b932cb2, which changes no layout input,
constraint or configuration, and ``signoff run --release`` ran on each configuration in
turn, 32 minutes in all.

.. code-block:: text

   SIGNOFF PASS tmu_pipe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS loach_tmu: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS tmu_pipe_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS loach_tmu_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS tmu_pipe_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS loach_tmu_150: 32 passed; not applicable: rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Release run
     - seconds
   * - ``tmu_pipe``, ``loach_tmu``
     - 157, 461
   * - ``tmu_pipe_eco``, ``loach_tmu_eco``
     - 216, 496
   * - ``tmu_pipe_150``, ``loach_tmu_150``
     - 151, 468

``make handoff`` then wrote and checked the three designs in 3 min 43 s,
132 files of 1,001 MB. The grade's abstract passed its own check against
the grade's routed top and the drop-in check against the released changed
design's abstract (449 pins, 537 shapes, 7 obstructions, all equal; the
antenna figures of 432 pins differ and are not compared), and its timing
model was within 5 ps of the level at each corner with ramps at the inputs
(4.2, 2.8 and 1.5 ps at slow, typical and fast).

CI (``.ci/run``) on another clean clone, of commit 462aeea, with an empty
environment but for ``PATH`` and ``PDK_ROOT``, passed in 9 min 39 s.

The grade's top and the kit's extra rules
-----------------------------------------

``make drc-extra-grade`` ran sign-off's DRC with the kit's extra rules on
the grade's top of run R16, whose layout R17 rebuilt byte for byte.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2353 s
           note: black boxes, not checked inside: tmu_pipe (passed in build/signoff/tmu_pipe_150/report.json)
           note: density was not checked

As in the released tops (run R15), the deck's raw report holds markers of
M4.d, the minimum Metal4 area of 0.144 um2, inside the black-boxed
partitions: one in each mirrored partition (x = 1528.3 um, y = 981.3 and
179.9 um) and one in ``u_pipe0`` beside its east pin edge (x = 836.2 um,
y = 1292.9 um). In the merged GDS each of these Metal4 polygons is
0.1449 um2, and in the copy that sign-off checked each lacks a via's
landing pad. The partition's own sign-off, extra rules included, passed.
No layout was changed.

Not checked in this run: metal fill and density, dynamic IR drop and
current density.
