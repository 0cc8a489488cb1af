R15: release 1.0.1, the block's own views and the tops' extra-rule DRC
======================================================================

Since release 1.0 the design, its constraints and its layout scripts are
unchanged. ``make handoff`` now also writes a LEF abstract and a Liberty
model of ``loach_tmu`` for each design and checks both against the level
(*Loach-TMU integration notes*, section The block as a hard macro), and
``make drc-extra`` runs sign-off's DRC of each top with the kit's extra
rules.

Commit 1ce0e49 was cloned into an empty folder beside the project's own,
with an empty build folder, on a machine with 15 cores and the flow at 4
threads a stage. ``make signoff SIGNOFF_ARGS=--record`` rebuilt both
designs from synthesis, signed off all four configurations and ran the own
checks on both assemblies in 31 min 14 s (exit 0). Every final DEF is byte
for byte the one of run R14, and ``runs/signoff.csv`` came out unchanged.
``make handoff`` then took 152 s, ``signoff run --release`` ran on each
configuration in turn, and ``make -j2 drc-extra`` ran both tops side by
side.

.. code-block:: text

   SIGNOFF PASS tmu_pipe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS loach_tmu: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS tmu_pipe_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS loach_tmu_eco: 31 passed; not applicable: rebuilt, faults, record
   flat_timing: PASS setup +0.366 ns, hold +0.054 ns over 2 modes and 2 corners, see build/checks/flat_timing.txt
   flat_timing: PASS setup +0.259 ns, hold +0.051 ns over 2 modes and 2 corners, see build/checks/eco/flat_timing.txt
   build/handoff/MANIFEST.txt: 88 files, 663.1 MB

With ``--release``:

.. code-block:: text

   SIGNOFF PASS tmu_pipe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS loach_tmu: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS tmu_pipe_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS loach_tmu_eco: 32 passed; not applicable: rebuilt, faults

The four release runs took 22 minutes in all, 2.5 and 3.1 minutes for the
partitions and 8.4 and 8.3 for the tops.

The block's views
-----------------

In both designs the abstract equals the routed top's DEF in outline, pin
names, layers and places (449 pins with 537 shapes), with obstructions on
Metal1 to TopMetal2. The timing model was written at the slow, typical and
fast corners and timed in a wrapper against the level. From the frozen
design's ``unit_views.txt`` at the slow corner:

.. code-block:: text

   ports                        level     model   driven     ramp
   frag inputs setup           1.7147    1.6764    -38.2     +3.1
   frag inputs hold            0.6673    0.6871    +19.8     -3.4
   m_axi inputs hold           0.2396    0.2373     -2.3     -2.2
   m_axi outputs setup         1.9198    1.9154     -4.4     -4.4
   Largest difference at the level's slews: 4.4 ps; bound 5 ps,
   output_setup      1.7389 ns, sign-off 1.7389 ns
   output_hold       0.6415 ns, sign-off 0.64145 ns
   PASS: within 5 ps of the level

.. list-table::
   :header-rows: 1

   * - Largest difference of the model
     - slow
     - typical
     - fast
   * - with ramps at the inputs, bound 5 ps
     - 4.4 ps
     - 2.3 ps
     - 1.4 ps
   * - at the outputs, bound 5 ps
     - 4.4 ps
     - 1.2 ps
     - 0.8 ps
   * - inputs with the driving cell, not bound
     - 38.2 ps
     - 33.8 ps
     - 29.6 ps

While the check was written, it first ran in the layout tool, whose
timer counted each output's budget from the reference register's early
clock arrival and read every output's setup 98 ps below sign-off's
(``frag_ready`` at 1.6406 ns against 1.7389 ns). In OpenROAD, which
sign-off runs, the level's output slacks equal sign-off's, so the check
runs there. The model's clock-to-output arcs carry no derate while its
setup and hold arcs do; until the wrapper derated the model's delays, its
outputs read 130 to 210 ps more slack than the level. With ramps at the
inputs in place of the driving cell the model is within 3.4 ps of the
level at every input, so the larger differences with the driving cell come
from the pin capacitance into which the model lumps each input's wire.

The tops against the extra rules
--------------------------------

``make -j2 drc-extra`` ran sign-off's DRC of both tops with the extra
rules side by side, at 4 threads each, in 41 minutes (2,446 s for the
frozen top and 2,402 s for the changed one). Both passed with no marker.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2446 s
           note: black boxes, not checked inside: tmu_pipe (passed in build/signoff/tmu_pipe/report.json)
           note: density was not checked

.. list-table::
   :header-rows: 1

   * - Top
     - KLayout rules
     - Markers counted
     - Raw markers inside the partitions
   * - ``loach_tmu``
     - 862 (590 without the extra rules)
     - 0
     - 2 of M4.d
   * - ``loach_tmu_eco``
     - 862
     - 0
     - 2 of M4.d

The deck's raw report holds two markers of M4.d, the minimum Metal4 area
of 0.144 um2, in each top. Both lie inside the mirrored partitions
``u_pipe1`` and ``u_pipe3``, at a via stack beside a west pin
(x = 1527.74 um, y = 1016.68 and 224.14 um), where sign-off counts no
marker because the partition is a black box whose own sign-off, extra rules
included, passed. In the merged GDS each of these Metal4 polygons is
0.1449 um2. In the copy of the layout that sign-off checked, the landing
pad of one via is missing from them, and they read 0.133 and 0.136 um2;
the same polygons in the unmirrored partitions read 0.1449 um2 in both.
The layout scripts were not changed.

Not checked in this run: metal fill and density, dynamic IR drop and
current density. ``make drc-extra`` checks each partition through its own
sign-off, which runs the extra rules on the partition.
