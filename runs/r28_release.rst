R28: release 1.4, all fourteen configurations from a clean checkout
===================================================================

Release 1.4 adds derivative D, closed in run R27, to release 1.3. A clean
checkout of commit 439cfa6 ran ``make signoff SIGNOFF_ARGS=--release`` and
then ``make -k handoff`` in an empty build folder with an empty home
folder, while CI on a clean clone of feb49ba and the extra-rule DRC of D's
top ran beside it. The commits between feb49ba and 439cfa6 change only
documents and D's recorded sign-off figures.

``make signoff`` rebuilt all seven designs from synthesis and exited 0 in
6,644 s on a machine with 15 cores. Every configuration gave SIGNOFF PASS with ``--release`` and
nothing pending:

.. code-block:: text

   SIGNOFF PASS tmu_pipe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS loach_tmu: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS tmu_pipe_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS loach_tmu_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS tmu_pipe_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS loach_tmu_150: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS tmu_pipe_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS loach_tmu_b0: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS tmu_pipe_b1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS loach_tmu_b1: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS tmu_pipe_c: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS loach_tmu_c: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS tmu_pipe_d: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS loach_tmu_d: 31 passed; not applicable: frozen, rebuilt, faults

The ten earlier final DEFs equal the checksums of run R23 byte for byte,
C's equal run R24's (``e5696263...``, ``e9358a69...``), and D's equal run
R27's (``db5ec177...`` for the partition, ``303a1780...`` for the top).
Sign-off's ``record`` check passed on all fourteen against
``runs/signoff.csv``.

The own checks passed on all seven assemblies. On D's they gave scan shift
through 5 chains of 460 and 461 flops in the partition and 28 chains of 309
to 461 flops, 11,687 in all, in the unit, spare flops included; no control
output unknown after reset; the capture flops kept through a test-mode
capture; flat timing +0.246 ns of setup and +0.039 ns of hold over both
modes and both corners; and static drops of 0.08% on each rail over both
levels. D's own checks passed: the routed floorplan check at 57.6%, every
read path over 0.4 ns and through no cell, all 44 and 66 spare flops in
reach, the list of the partition's flops on the free clock equal to the
one written from the routed partition, D's pixels equal to C's on every
locked run, the bank reads and the errors case over all 512 places. C's
port traces, its RC-3 case and bank reads passed as in run R25.

``make -k handoff`` exited 0 in 582 s with 318 files of 2,461.9 MB in
``MANIFEST.txt``. D's timing models lie within 2.3, 4.1 and 1.8 ps of the
level at the slow, typical and fast corners, with ramps and with the
driving cell, and C's within 3.4, 3.3 and 3.1 ps as in run R25.

Beside the run, sign-off's DRC with the kit's extra rules passed on D's top
(5,824 s, run R27), whose layout the release rebuilt byte for byte. CI on a
clean clone of feb49ba with an empty HOME passed in 1,222 s with the
release running beside it.

Not run here: the extra-rule DRC of the twelve earlier levels, which runs
R15, R22, R23 and R25 cover for the same layouts, and of D's partition,
which run R27 covers for the same layout.

Figures read afterwards
-----------------------

Three figures of the README's targets table had not been written into a
record, and were read afterwards from this run's outputs, which the run
left in its build folder. Sign-off's ``all_levels_cells``, the logic cells
as placed over the top and its four partitions, comes from each top's
``report.json``, and the split of the static drop from the own check's
``ir_split.txt`` of each assembly:

================  ================  ==================  ==================
Design            Logic cells,      VDD drop,           VSS drop,
                  all levels        partition + top     partition + top
================  ================  ==================  ==================
frozen            50,644            0.020% + 0.061%     0.022% + 0.056%
changed           52,516            0.021% + 0.061%     0.022% + 0.056%
150 MHz grade     52,420            0.020% + 0.070%     0.018% + 0.064%
revision B0       52,502            0.022% + 0.072%     0.021% + 0.068%
revision B1       52,542            0.022% + 0.072%     0.021% + 0.068%
revision C        51,810            0.017% + 0.061%     0.019% + 0.059%
derivative D      59,874            0.022% + 0.059%     0.017% + 0.062%
================  ================  ==================  ==================

The floorplan check, run afterwards on this run's global placement of D's
top (``scripts/check_floorplan.py`` as ``make floorplan-check-topd`` runs
it), passed and counts 455 port buffers, one at each signal port with
``clk`` included, all fixed, the farthest 60.3 um from its pin.

Sign-off gives D's top 6,375 synthesized cells here and in run R27,
against 6,368 in run R26. The top's RTL did not change between them, and
its synthesis reads the partition's slow timing view, which run R27
renewed.
