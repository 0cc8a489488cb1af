R18: revision B0, spare clusters, trial and closure
====================================================

Revision B0 is the changed design laid out afresh at both levels with
clusters of spare cells, which ``flow/common/spares.tcl`` inserts after
global placement and ahead of the scan stitching. The trial fixed the
cluster and its pitch and gave a first sign-off. The closure opened the
top's channels to clusters and widened the partition's hold margin, which
B1 inherits.

Trial
-----

The first cluster held 14 cells, an OR2 and a delay cell besides the twelve
that stayed, on a pitch of 100 um. In the partition the tile rule first
rejected the two channels between the SRAM pairs, because a clearance of
15 um left too little of their 48 um of free rows, and it gave 32 clusters,
all east of the SRAM column. A clearance of 5 um and an open share of 20%
put four clusters in each channel: 40 clusters and 560 cells, 3.6% of the
placed cells. The cluster was cut to twelve cells and
the pitch set to 105 um, which gives 36 clusters and 432 cells (2.86%).

Both levels routed to GDS with no violation. Sign-off passed every check on
both levels but the run table's row, which B0 did not have yet.

=======================================  ==============  ==============
Figure                                   ``tmu_pipe``    ``loach_tmu``
=======================================  ==============  ==============
clusters (cells)                         36 (432)        90 (1,080)
routed cells                             15,121          11,593
utilization                              60.03%          \-
setup, slow (ns)                         +0.456          +0.679
hold, fast (ns)                          +0.001          +0.072
power (mW)                               11.16           52.81
=======================================  ==============  ==============

Two faults were read from these results.

* The top's clusters covered only the spine. Global placement keeps a soft
  halo of 40 um around each partition, and the spare step took it as
  closed, so the 34 um channel between the upper and lower partitions got
  none. The floorplan check found 166 port buffers there up to 856 um from
  a cluster.
* The partition's worst hold path, from ``u_tags.address[22]`` to
  ``A_ADDR[6]`` of bank 2, kept 0.6 ps at the fast corner. The flow
  repairs hold to 0.1 ns, and the released and grade partitions kept 51
  and 12 ps after extraction. B1 is made on this placement, where no hold
  buffer can be added, so the margin had to come from B0.

Closure
-------

The spare step now takes only hard blockages as closed, so the soft halo is
open to spares as it is to buffers, and B0's partition repairs hold to
0.15 ns (``flow/tmu_pipe_b0/config.mk``). The partition gained 224 hold
buffers. In the same round B1's edit was given a spare buffer for its
control net (run R19).

=======================================  ==============  ==============
Figure                                   trial           closure
=======================================  ==============  ==============
partition routed cells                   15,121          15,345
partition spare share                    2.86%           2.82%
partition utilization                    60.03%          60.78%
partition setup, slow (ns)               +0.456          +0.443
partition hold, fast (ns)                +0.001          +0.098
top clusters (cells)                     90 (1,080)      120 (1,440)
top logic cell farthest from a cluster   856 um          76.0 um
=======================================  ==============  ==============

``make signoff-revb SIGNOFF_ARGS=--record`` then signed off the closure at
both levels and added B0's rows to the run table: SIGNOFF PASS on
``tmu_pipe_b0`` and ``loach_tmu_b0``.

::

  SIGNOFF PASS tmu_pipe_b0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS loach_tmu_b0: 31 passed; not applicable: rebuilt, faults, record

=======================================  ==============  ==============
Figure (closure)                         ``tmu_pipe``    ``loach_tmu``
=======================================  ==============  ==============
setup, slow (ns)                         +0.443          +0.709
hold, fast (ns)                          +0.098          +0.094
power (mW)                               11.19           53.57
synthesized cells                        11,932          6,382
cell area (um2)                          249,652         244,251
=======================================  ==============  ==============

The own checks on B0's assembly (``make own-checks ASSEMBLY=b0``) passed:
scan shift through all 24 chains of the flat unit and the 4 of the
partition, the spare flops among them, reset from an unknown state,
test-mode capture, flat timing at +0.477 ns of setup and +0.094 ns of hold
over both modes and both corners, and static drops of 0.086% on VDD and
0.082% on VSS. Flat timing first stopped on 2,106 drivers without
parasitics, which were the open outputs of the spare gates, nine a cluster
in 234 clusters. The check now counts outputs that have no net apart and
still fails on a connected driver without parasitics.

Not checked here: the tops' DRC with the kit's extra rules, which this
revision does not run.
