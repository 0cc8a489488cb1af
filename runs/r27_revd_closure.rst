R27: derivative D closed for release 1.4
========================================

This run closed what run R26 left open in derivative D: the spare share,
the reach of the spare flops' clock pins, bank 3's read path margin, the
errors case and the hand-off. D's RTL stayed frozen at fac77c1. Each level
lays out in three to five minutes, so each step was judged on the routed
level, the routed reach and sign-off's own figures. The twelve earlier
designs were not touched, and C's routed levels were rebuilt here byte for
byte as in run R25 to measure their reach again.

Reach measure
-------------

``scripts/spare_reach.py`` now counts only the CLK pins of the level's own
registers and clock gates on the clock's own phase, never a macro's or a
partition's clock net, the port or an inverted net, and prints each chosen
pin's arrival against the registers' median at both corners. Its test
drops a flop out of reach for each excluded kind and fails on each bad
arrival file. On the new definition R26's levels fall back further than
R26 reported:

===============  ==============  ==============  ==============
Level            R26 measure     Corrected       Farthest
===============  ==============  ==============  ==============
``tmu_pipe_c``   32 of 36        27 of 36        318.19 um
``loach_tmu_c``  61 of 121       48 of 121       865.45 um
``tmu_pipe_d``   29 of 49        27 of 49        329.45 um
``loach_tmu_d``  73 of 180       60 of 180       996.25 um
===============  ==============  ==============  ==============

C stays as released and its figures went into the specification.

Spare tiles
-----------

D's own tiles (eight columns of 118.08 um, five band rows of 87.39 um, two
rows of 115.67 um at each end of the strip) gave 44 clusters on the first
layout. Rows at the band's pitch all the way would have given 46 clusters
and 3.04%.

==================================  ============  ============
Figure                              R26           R27
==================================  ============  ============
clusters                            49            44
spare share at global placement     3.23%         2.91%
farthest logic cell from a cluster  \-            74.1 um
utilization, placed                 about 56.05%  55.9%
utilization, routed                 57.74%        57.56%
==================================  ============  ============

The placed figure falls under the floorplan check's own early floor of
56%, which the specification does not set, and is listed in
``revd/floorplan_misses.txt`` in place of the share.

Spare flops' clocks
-------------------

In the partition the first layout on the new tiles left all 44 flops on
gates. The flops beyond 90 um of a free-clock pin (18, by a straight-line
estimate) were listed and kept on the free clock, and the second layout
still had 4 flops beyond 100 um on the Manhattan measure, because the
tree builder moves the clock gates whose pins most flops depend on. The
list written from that layout held 23 flops. The third layout with it put
all 44 in reach, the farthest at 74.55 um, and ``make spare-free-list``
found the list written from it equal to the one it read.

In the top the first rule counted registers and clock gates within 70 um
of a cluster at global placement, but the tree builder moved the gates by
up to 500 um. Registers alone within 75 um, straight line, gave 120 flops
with 3 beyond 100 um Manhattan, and the same distance Manhattan gave 78
flops, all in reach. With the clock pin buffer (below) the top's placement
moved, and 22 clusters qualify: 66 flops, the farthest at 73.82 um.

Read path
---------

Bank 3's worst read path in R26 ran through ``rebuffer5394`` (0.122 ns),
which timing repair had put on ``A_DOUT[30]``, and its clock led by only
0.504 ns. The read data nets are now kept from repair, and the banks'
clocks lead by 0.6 ns. ``make sram-timing-piped-routed`` fails on R26's
partition at bank 3 and passes on R27's:

======  ==================  ==================
Bank    R26 read, lead      R27 read, lead
======  ==================  ==================
0       +0.477, 0.589 ns    +0.549, 0.705 ns
1       +0.471, 0.593 ns    +0.529, 0.631 ns
2       +0.470, 0.554 ns    +0.494, 0.600 ns
3       +0.321, 0.504 ns    +0.563, 0.671 ns
======  ==================  ==================

Hold at the macro inputs at the fast corner is +0.145 ns or more at
``A_ADDR``, +0.120 ns at ``A_DIN`` and +0.441 ns at the controls.

Power
-----

========================  ============  ============
Class, partition (mW)     R26           R27
========================  ============  ============
clock network             1.411         1.761
sequential                2.828         2.954
combinational             2.161         2.164
macros                    2.917         2.918
total                     9.318         9.796
========================  ============  ============

The unit drew 46.714 mW on the first closed top and 46.768 mW with the
clock pin buffer, against 44.916 mW in R26 and the goal of 48.0 mW. The
top's own cells draw 7.582 mW. No lever was needed.

Timing models
-------------

``make handoff-d`` first gave 6.5, 6.3 and 4.3 ps at the slow, typical and
fast corners on R26's top, all at the outputs' setup. The ``clk`` pin drove
147 um of wire to the tree's root, which the model lumps into the pin, so
its driving cell reached the root 3.7 ps late. A buffer of size 16 at the
pin brought the models to 2.3, 4.1 and 1.8 ps. The top's hold fell from
+0.049 to +0.039 ns with it.

Sign-off and checks
-------------------

.. code-block:: text

   SIGNOFF PASS tmu_pipe_d: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: power_mw=9.7964 setup_slack_ns=0.24668 hold_slack_ns=0.11211
   SIGNOFF PASS loach_tmu_d: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: power_mw=46.768 setup_slack_ns=0.84871 hold_slack_ns=0.038941

The own checks pass on D's assembly: scan shift through 28 chains (11,687
flops), reset and test-mode checks, flat timing +0.246 / +0.039 ns and the
IR split. The flat timing check first failed on the tie-high nets of the
158 gate-only clusters, which have no load and so no parasitics; it now
counts such a driver as open, and a new bad input shows a loaded net
without parasitics still failing. D's own errors case covers all 512
(pipe, slot, bank) places. Both D levels passed sign-off's DRC with the
kit's extra rules, the partition in 1,334 s and the top in 5,824 s beside
the release run of R28:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5824 s
           note: black boxes, not checked inside: tmu_pipe (passed in build/signoff/tmu_pipe_d/report.json)
           note: density was not checked

Global route of the partition left 5 tracks over the adjusted capacity on
4 gcell edges (zero in R26), all with free tracks, and detailed routing was
clean.

Not done
--------

The clusters' flop choice in the top and the floorplan check's reach row
are judged at global placement only. The chosen free-clock pins in the
partition are mostly clock gates' inputs, up to 0.71 ns ahead of the
registers. The intermediate layouts were not kept.
