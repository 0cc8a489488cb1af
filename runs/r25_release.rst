R25: release 1.3, all twelve configurations from a clean checkout
=================================================================

Release 1.3 adds revision C to release 1.2.1. A clean checkout of commit
c7db6ab ran ``make signoff SIGNOFF_ARGS=--release`` and then ``make -k
handoff`` in an empty build folder, on the machine of run R23, while CI and
the extra-rule DRC of C ran beside it.

``make signoff`` rebuilt all six designs from synthesis and exited 0 in
4,764 s. Every configuration gave SIGNOFF PASS with ``--release`` and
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

The ten earlier final DEFs equal the checksums of run R23 byte for byte.
C's partition DEF equals that of run R24 (``e5696263...``) and C's top DEF
that of R24's second top layout with the buffer tree (``e9358a69...``).
Sign-off's ``record`` check passed on all twelve.

The own checks passed on all six assemblies. On C's they gave scan shift
through 4 chains of 460 flops in the partition and 24 chains of 316 to 460
flops, 9,890 in all, in the unit, spare flops included; no control output
unknown after reset; flat timing +0.365 ns of setup and +0.074 ns of hold
over both modes and both corners; and static drops of 0.078% on each rail
over both levels. ``make revc-traces`` found all 12 locked bench runs equal
at the ports, ``make revc-rc3`` passed on B1 and C and failed as it must on
its bad input, and ``make revc-reads`` counted every bank read as the rule
of zero weights needs.

``make -k handoff`` exited 0 in 421 s with 272 files of 2,006.6 MB in
``MANIFEST.txt``. C's timing models lie within 3.4, 3.3 and 3.1 ps of the
level at the slow, typical and fast corners, with ramps and with the
driving cell.

Beside the run, sign-off's DRC with the kit's extra rules passed on C's
partition (900 s) and C's top (2,443 s), on the same layouts. CI on a clean
clone of c7db6ab with an empty HOME passed in 1,007 s with the release
running beside it, and in 751 s alone at f823102.
