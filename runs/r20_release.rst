R20: release 1.2, ten configurations from a clean checkout
===========================================================

A clean checkout of commit 454d814, in an empty build folder with an empty
HOME, ran ``make signoff SIGNOFF_ARGS=--release`` and then ``make -k
handoff`` on 15 cores. ``make signoff`` rebuilt the released designs, the
150 MHz grade and revisions B0 and B1 from synthesis, signed off all ten
configurations with ``--release`` and ran the own checks of all five
assemblies, in 4,114 s (69 minutes). Every configuration gave SIGNOFF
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
run R17, and those of B0 and B1 those of runs R18 and R19, so every figure
of those runs stands. The run table's ``record`` check passed on all ten.

Own checks
----------

================  ==============  ==================  =================  ===========
Assembly          Scan shift      Flat setup, hold    Static drop        Reset, test
                                  (ns)                VDD, VSS           mode
================  ==============  ==================  =================  ===========
frozen            1,800 / 9,609   +0.366, +0.054      0.08%, 0.08%       pass
changed           1,800 / 9,609   +0.259, +0.051      0.08%, 0.08%       pass
150 MHz grade     1,800 / 9,609   +0.138, +0.012      0.09%, 0.08%       pass
revision B0       1,836 / 9,873   +0.477, +0.094      0.09%, 0.08%       pass
revision B1       1,836 / 9,873   +0.477, +0.094      0.09%, 0.08%       pass
================  ==============  ==================  =================  ===========

Scan shift gives the scan flops of the partition and of the flat unit, all
shifted through every chain. B0 and B1 have 36 spare flops in the
partition and 120 in the top among them. B1's mask list gave seven layers
at both levels, Metal1 to Metal4 and Via1 to Via3.

Hand-off
--------

``make -k handoff`` wrote 223 files of 1.6 GB in 392 s. The frozen, changed
and grade designs came out as in run R17, with their unit models within
4.4, 2.3 and 1.4 ps of the level (4.2, 2.8 and 1.5 ps in the grade), and
``MANIFEST.txt`` lists their 132 files. B0 and B1 each wrote 44 and 46
files, with their SDCs read back cleanly, the LEF check and the drop-in
check against the released changed abstract passed, the spare lists and
B1's mask lists. Their timing models at the typical and fast corners are
within 2.9 and 1.9 ps of the level. At the slow corner the check fails:

.. code-block:: text

   FAIL: frag inputs hold at the level's slews: model 0.3042 ns, level 0.3102 ns

The model reads the hold of the ``frag_*`` inputs 6.0 ps lower than the
level, and of the ``pix_*`` inputs 4.0 ps lower, against the bound of 5 ps,
so B0's and B1's slow models and ``unit_views.txt`` are not handed off and
``make handoff`` ends with an error. The model is pessimistic on these
paths, and it lumps each input's wire into the pin capacitance, which a
ramp at the pin does not see. The ``frag_*`` pins lie on the die's west and
east edges and their input buffers in the spine, on average 711 um of
Manhattan distance away in B0 and up to 1,066 um (654 um and 1,034 um in
the released changed top, whose model kept 4.4 ps). The first B0 layout of
run R18 gave 6.4 ps. The writer has no setting for its slew tables, so a
fix would move the input buffers to the pins and lay out B0's top again,
which this release did not do.

Correction (run R21): the ``frag_*`` pins lie on the west edge alone, at
the west channel's end (``flow/loach_tmu/pins.tcl``), and the east edge
holds the ``pix_*`` pins. Their first cells were the stock flow's port
buffers, which global placement had put anywhere between the pins and the
spine. Run R21 measures these distances with ``scripts/port_wires.py``.

Extra rules
-----------

``make -j2 drc-extra-b0 drc-extra-b1`` ran sign-off's DRC of both tops with
the kit's extra rules on the layouts of runs R18 and R19, which R20 rebuilt
byte for byte, in 2,213 s and 2,190 s. Both passed. As in the earlier tops,
the deck's raw report holds one marker of M4.d, the minimum Metal4 area of
0.144 um2, inside the black-boxed partition ``u_pipe3`` (x = 1527.74 um,
y = 172.06 um). In the merged GDS that Metal4 polygon is 0.1449 um2 in both
tops. The partition's own sign-off ran the extra rules and passed in runs
R18 and R19, which ran without ``--release`` on the same layouts; this
run's sign-off with ``--release`` left them out (run R23 runs them again).

CI
--

``.ci/run`` on a clean checkout of the same commit, with an empty HOME,
passed in 996 s while the sign-off run went on beside it.

Not checked in this run: metal fill and density, dynamic IR drop and
current density.
