R22: release 1.2.1, ten configurations from a clean checkout
=============================================================

A clean checkout of commit 0b86fec, in an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--release`` and then ``make -k handoff`` on 15 cores.
``make signoff`` rebuilt the released designs, the 150 MHz grade and
revisions B0 and B1 from synthesis, B0's top with its port buffers, signed
off all ten configurations with ``--release`` and ran the own checks of all
five assemblies, in 4,196 s (70 minutes). Every configuration gave SIGNOFF
PASS with nothing pending.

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

The final DEFs of the six earlier configurations are byte for byte those of
run R17, those of the partitions of B0 and B1 those of run R20 (and so of
runs R18 and R19), and those of the tops of B0 and B1 those of run R21, so
every figure of those runs stands. The run table's ``record`` check passed
on all ten.

Own checks
----------

================  ==============  ==================  =================  ===========
Assembly          Scan shift      Flat setup, hold    Static drop        Reset, test
                                  (ns)                VDD, VSS           mode
================  ==============  ==================  =================  ===========
frozen            1,800 / 9,609   +0.366, +0.054      0.08%, 0.08%       pass
changed           1,800 / 9,609   +0.259, +0.051      0.08%, 0.08%       pass
150 MHz grade     1,800 / 9,609   +0.138, +0.012      0.09%, 0.08%       pass
revision B0       1,836 / 9,874   +0.477, +0.047      0.09%, 0.09%       pass
revision B1       1,836 / 9,874   +0.477, +0.047      0.09%, 0.09%       pass
================  ==============  ==================  =================  ===========

Scan shift gives the scan flops of the partition and of the flat unit, all
shifted through every chain; the top's 121 spare flops are among B0's and
B1's. B1's mask list gave seven layers at both levels, Metal1 to Metal4 and
Via1 to Via3.

Hand-off
--------

``make -k handoff`` exited 0 in 301 s and wrote all five designs, 226 files
of 1,665 MB listed in ``MANIFEST.txt``, with every SDC read back cleanly,
the LEF and drop-in checks passed, the spare lists and B1's mask lists. B0
and B1 now hand off their slow-corner timing models and ``unit_views.txt``
as well. The largest difference of each design's unit model from the level:

============  ==========  ==========  ==========  =====================
Design        Slow        Typical     Fast        Bound
============  ==========  ==========  ==========  =====================
frozen        4.4 ps      2.3 ps      1.4 ps      5 ps with ramps
changed       4.4 ps      2.3 ps      1.4 ps      5 ps with ramps
grade         4.2 ps      2.8 ps      1.5 ps      5 ps with ramps
B0            4.1 ps      4.0 ps      2.1 ps      5 ps with ramps and
                                                  with the driving cell
B1            4.1 ps      4.0 ps      2.1 ps      as B0
============  ==========  ==========  ==========  =====================

Extra rules
-----------

``make -j2 drc-extra-b0 drc-extra-b1`` ran sign-off's DRC of both tops with
the kit's extra rules on the layouts of run R21, which this run rebuilt
byte for byte, in 2,489 s and 2,600 s beside it. Both passed. The deck's raw
report holds two markers of M4.d, the minimum Metal4 area of 0.144 um2, in
sign-off's checked copy inside ``u_pipe0`` (x = 836.64 um, y = 992.65 um)
and ``u_pipe1`` (x = 1527.84 um, y = 993.72 um), at a via stack of a
partition pin. In the merged GDS of both tops those Metal4 polygons are
0.1449 um2, as in the partition's own GDS. The extra-rule runs of release
1.2 had one such marker, in ``u_pipe3``.

CI
--

``.ci/run`` on a clean clone of the same commit, with an empty HOME, passed
in 1,225 s while the sign-off run and the extra-rule DRC went on beside it.

Not checked in this run: metal fill and density, dynamic IR drop and
current density.
