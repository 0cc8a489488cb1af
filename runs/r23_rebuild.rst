R23: release 1.2.1 rebuilt on a second machine, and the partitions' extra rules
=================================================================================

Release 1.2.1 (run R22) was built again on a second machine of the same
kind (Debian 13, 15 cores, 47 GiB) with the tool versions that
``tools/README.rst`` lists, from a clean checkout of commit 97b3032, whose
design is that of 0b86fec (the commits between them add records, documents
and a report script), in an empty build folder. It ran ``make signoff
SIGNOFF_ARGS=--release`` and then ``make -k handoff``, as R22 did.

Sign-off
--------

``make signoff`` rebuilt all five designs from synthesis and exited 0 in
3,529 s (59 minutes). Every configuration gave SIGNOFF PASS with
``--release`` and nothing pending:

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

Sign-off's ``record`` check passed on all ten. Beyond its tolerances, each
of the 200 figures in ``runs/signoff.csv`` was compared with the figure of
this run's ``report.json`` and all 200 are equal at the table's six
significant digits: among them every level's setup and hold slack, power,
cell counts, cell area and wire length. B0's top, for instance, has setup
+0.926892 ns, hold +0.046562 ns, 53.6998 mW and 1,475,934 um of wire, as in
run R21. The final DEFs of R22 were not kept, so byte equality with them is
not shown here; the checksums of this run's final DEFs are below, for later
runs to compare with (``sha256sum``):

.. code-block:: text

   19ee611d7652115a82bd7308f402ca31454c87ded78c8791d4fe4ae852ec7fe8  build/tmu_pipe/final.def
   2ab59aa0c0d2390072ef9c3f9d29c57f6a4172cf9f4594bd4ff15c530882b26a  build/loach_tmu/final.def
   f38a5b883e121e1cd41af236e4435ae04ef6e7fbb93335da66df342282221b32  build/tmu_pipe_eco/final.def
   2ab59aa0c0d2390072ef9c3f9d29c57f6a4172cf9f4594bd4ff15c530882b26a  build/loach_tmu_eco/final.def
   abce693c351ad083ba68eccdc7791ff2504e83b501ee3ff664c403f499e67db2  build/tmu_pipe_150/final.def
   ab10c72c52e607da6ba27ccd4b8b343e2c6d3358a4cb9621c729fed1f6983d32  build/loach_tmu_150/final.def
   69508d1c109595a41f1707782c1bad102d02f5dc183d38b5cc4fbd078bd178ad  build/tmu_pipe_b0/final.def
   e1fcbdfea8c3276e85ea560d71efe75b9a9741bd11b5f88f46d655b4f058d8f9  build/loach_tmu_b0/final.def
   73646c0ae371ef27db179e5bee652986d7dd13c4e0289ea77e0a5e00618e8b6e  build/tmu_pipe_b1/final.def
   e1fcbdfea8c3276e85ea560d71efe75b9a9741bd11b5f88f46d655b4f058d8f9  build/loach_tmu_b1/final.def

The frozen and changed tops share one DEF, as do B0's and B1's: each
later top is the earlier top's layout read with its new partition views.

Own checks
----------

Every own check passed on all five assemblies with the figures of R22:
scan shift through all 24 chains (1,800 / 9,609 scan flops; 1,836 / 9,874
in B0 and B1), reset and test-mode capture, the IR split (0.08% to 0.09% on
either rail) and flat timing (frozen +0.366 / +0.054 ns, changed +0.259 /
+0.051 ns, grade +0.138 / +0.012 ns, B0 and B1 +0.477 / +0.047 ns). B1's
mask list gave Metal1 to Metal4 and Via1 to Via3 at both levels.

Hand-off
--------

``make -k handoff`` exited 0 in 356 s and wrote 226 files of 1,665.0 MB.
The largest difference of each unit model from its level, at the slow,
typical and fast corners, is as in R22: frozen and changed 4.4 / 2.3 /
1.4 ps, grade 4.2 / 2.8 / 1.5 ps, B0 and B1 4.1 / 4.0 / 2.1 ps, against the
bound of 5 ps.

The partitions against the extra rules
--------------------------------------

A release of over 10,000 cells leaves the kit's extra rules out of
sign-off's DRC, so the partitions' sign-off in R22 and in this run ran 590
rules. Each partition's own configuration was therefore run without
``--release``, ``signoff run signoff/NAME.toml --only drc -j 2``, the five
side by side on this run's layouts; ``make drc-extra-pipes`` now runs
these same commands. Each ran 862 rules and passed with no marker:

============  ======  ======
Partition     Rules   Time
============  ======  ======
tmu_pipe      862     630 s
tmu_pipe_eco  862     632 s
tmu_pipe_150  862     642 s
tmu_pipe_b0   862     639 s
tmu_pipe_b1   862     637 s
============  ======  ======

``make -j5 drc-extra-pipes`` at commit 52eb575 then ran the target itself
on the same layouts, in 673 s: again five passes of 862 rules with no
marker, 662 s to 670 s each. The SRAMs are black boxes there, as in every
DRC of this block. The tops'
extra-rule DRC was not run again here; R22 ran it on layouts whose figures
this run repeats.

CI
--

``.ci/run`` on a clean clone of 97b3032, with an empty HOME, passed in
961 s, beside the first part of the sign-off run, and on a clean clone of
52eb575 in 962 s.

Not checked in this run: metal fill and density, dynamic IR drop and
current density.
