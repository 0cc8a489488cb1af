R26: derivative D, first full pass at both levels and RTL freeze
================================================================

Derivative D is revision C with a 32-line cache on four 512 x 32 banks a
pipe. This run took it from its RTL patch to GDS and sign-off at both
levels. Each partition and top lays out in one to three minutes, so each
decision was judged on the routed level and sign-off's own figures.

RTL, cases and checks
---------------------

D's RTL patch (``revd/01-cache.patch``, commit fac77c1) synthesized to
13,874 cells and 229,888 um2 against C's 11,766 and 187,253 um2, with
2,259 flops and 58 clock gates. The tag stage's path into the bank address
register kept +4.178 ns at synthesis and +1.08 ns placed with ideal clocks,
so the stage fits one cycle and the hit latency stays 17. The locked bench
passes all 12 runs on D's copy with D's regenerated cases and the internal
checks bound to the 512 x 32 macro. The case check passes on the real pair
and fails on every bad input. D's pixels equal C's on all 12 locked runs,
on both case sets and on both own cases (``make revd-pixels``), and the own
cases show the cache's size:

===========  ==========================  ==============  ==============
Case         Lines a pipe                Reads a pipe C  Reads a pipe D
===========  ==========================  ==============  ==============
own_reuse    24, over three passes       72              24
own_wrap     42, then read again         85              53
===========  ==========================  ==============  ==============

Partition
---------

The banks stand in two rows at the west edge, as the plan places them. The
outline from the first synthesis is 954.24 x 907.20 um (1.052:1). The
banks' clock pins are taken off the tree and attached after it, 0.50 to
0.59 ns ahead of their registers at the slow corner. Placed with ideal
clocks, only the read path missed (-0.109 ns); with the early clocks it
kept +0.321 to +0.477 ns routed. Global route first overflowed 13 gcells by
one track, on the columns where the TopMetal1 straps' via stacks block
Metal2. One site of cell padding with Metal2 and Metal3 adjustments of 0.6
and 0.45 took it to zero (``flow/tmu_pipe_d/fastroute.tcl``).

Spare flops and their reach
---------------------------

``scripts/spare_reach.py`` found that C's claim of row PW-7 does not hold:
4 of the partition's 36 spare flops and 60 of the top's 121 lie beyond
100 um of the free clock. D's first layout therefore kept each spare flop
on the free clock where no free-clock cell lay within 90 um at placement.
The partition then signed off at 9.810 mW with every spare flop within
58.15 um, but at the top 140 of 180 spare flops stayed on the free clock,
and the unit drew 48.949 mW against its goal of 48.0 mW:

==============================  ============  ============  ============
Top's figure (mW)               C             D, reach      D, no reach
==============================  ============  ============  ============
unit                            41.207        48.949        46.963
clock network                   1.655         3.212         \-
spare cells                     0.009         0.835         \-
==============================  ============  ============  ============

The same top without the rule (only its power run) drew 46.963 mW. D
therefore keeps C's rule, every spare flop behind a quiet gate, and the
reach is listed instead (*Loach-TMU specification*, section Reach of the
spare flops' clock pins).

With the spare flops back on their gates, sign-off's extraction read the
tag stage's path into ``u_tags.u_state_gate`` at -0.036 ns where the
layout's own estimate had stopped at zero. A repair margin of 0.1 ns
(``SETUP_SLACK_MARGIN``) closed it.

Results
-------

Both levels give SIGNOFF PASS with ``--record`` on the layouts of commit
eb58d9b (final DEFs ``e19bdcfd...`` for the partition and ``b5a12193...``
for the top):

==============================  ============  ============  ============  ============
Figure                          C partition   D partition   C top         D top
==============================  ============  ============  ============  ============
power (mW)                      8.496         9.318         41.207        44.916
setup, slow (ns)                +0.281        +0.167        +0.480        +0.632
hold, fast (ns)                 +0.108        +0.126        +0.074        +0.069
cells at synthesis              11,766        13,874        \-            6,368
routed cells                    15,250        18,107        11,874        12,577
utilization as routed           60.78%        57.74%        \-            \-
outline (um)                    827.04 x      954.24 x      2364.48 x     2829.12 x
                                752.22        907.20        1576.26       1886.22
==============================  ============  ============  ============  ============

Flat timing of D's assembly on sign-off's extraction gives setup +0.167 ns
and hold +0.069 ns over both modes and corners. The shift simulation passes
through all 28 chains, the reset and test-mode simulations pass, and the IR
split is 0.10% and 0.13% of the supply. Sign-off's draws leave the same
kinds of survivors as in C: the two power-only mutants, which ``make
revd-reads-test`` catches on D, and those that only the checks inside the
design see. The twelve earlier final DEFs in the build folder equal the
checksums of run R25, and no input of their layouts changed since commit
c7db6ab. CI on a clean clone of commit f6f2953 passed in 1,187 s with the
partition's sign-off running beside it. CI on a clean clone of commit c2b5c53,
with an empty home folder, passed in 1,133 s.

What failed or was not checked
------------------------------

* The placed partition misses the spare share, 3.23% of the cells against
  2 to 3%, with C's pitch of 105 um (49 clusters). At 107 um the tiles fall
  to 41, 2.72%, but a logic cell then lies 92 um from a cluster against
  80 um and the placed utilization falls to 55.9%. The floorplan check
  lists the miss, and CI holds it there.
* The read path of bank 3 keeps +0.321 ns at the slow corner, under the
  0.4 ns that revision C keeps on the read path of a macro clocked early.
* The spare flops' clock pins: 20 of the partition's 49 and 107 of the
  top's 180 lie beyond the spare reach of 100 um from the free clock, as
  C's do (4 of 36 and 60 of 121).
* The planned power levers beyond the early macro clock (tree settings,
  downsizing, a skipped repeated read) were not tried, since the goals
  were met without them.
* D's errors case puts a lone bad texel under only about half of D's
  (pipe, slot, bank) places; no own case aims at the others.
* D's hand-off (views, unit timing model within 5 ps) was not built, and
  its extra-rule DRC was not run. No fill, density, dynamic IR or current
  density check was made.
