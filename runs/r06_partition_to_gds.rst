R06: the partition to GDS and its sign-off
==========================================

``tmu_pipe`` was taken from placement through the clock tree, global and
detailed routing, filler cells and the GDS merge with four threads, then
given two whole sign-off runs. Every stage took under 10 s, and the whole
partition from synthesis to GDS about 40 s.

The tree holds 1,804 sinks (the flops, the clock gates and the four SRAM
clock pins) under 373 buffers in at most 7 levels, with clusters of 8 and a
skew bound of 0.15 ns. Its latency is 1.05 to 1.22 ns at the slow corner.
Timing repair after the tree, with the constraints read again over it, fixed
30 setup misses by resizing alone and added 455 hold buffers at a margin of
0.1 ns, most of them on the SRAM inputs. Repair at global route added 9 more
hold buffers. Global route cleared its last overflow (1 track on one gcell
edge) in its fifth extra iteration. Detailed routing and its antenna repair (29 diodes) finished with no
violation. The figures are those of the second build, after the fix below.

The first sign-off run failed one item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 37 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2]

The scan stitch runs after global placement, once the flow has buffered the
ports, and tied ``scan_out`` straight to the last flop of each chain. Three
of those flops also feed logic. The stitch now puts an ``sg13g2_buf_2`` of
its own, marked dont-touch, between the last flop and each ``scan_out`` pin,
at both levels. The second run passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 37 s
   PASS  drc          3 of 3 items passed, 521 s
   SIGNOFF PASS tmu_pipe: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

==============================  ==============  ==============
Figure                          first run       second run
==============================  ==============  ==============
setup slack, slow, func         +0.418 ns       +0.406 ns
hold slack, fast, func          +0.072 ns       +0.078 ns
hold slack, slow, func          +0.273 ns       +0.182 ns
setup slack, slow, shift        +8.088 ns       +8.283 ns
hold slack, fast, shift         +0.087 ns       +0.084 ns
clock skew                      118 ps          78 ps
clock slew at registers         53 ps           64 ps
router violations, DRC, LVS     0, 0, pass      0, 0, pass
antenna violations              0               0
static IR drop                  0.031%          0.023%
power                           9.02 mW         12.43 mW
verdict                         FAIL            PASS
==============================  ==============  ==============

The power differs because the bench's workload changed between the runs.
The drop is measured from the partition's TopMetal1 supply pins, which
sign-off takes as ideal, against the share of 2.0%.

The routed standard-cell area is 237,262 um2 without filler cells, over a
core of 664,557 um2 less 197,954 um2 of SRAM, which is 50.85%
(``make area-pipe``). The specification's 56% would need 261,300 um2 of
cells in this outline, and the outline is already the least that the bank
pair and the 1.1:1 aspect allow. R08 breaks the growth down by stage. The
miss stands in ``signoff/pending``.

Each sign-off run took 8 min 43 s. DRC with the extra rules ends last, 521 s
into the run.
