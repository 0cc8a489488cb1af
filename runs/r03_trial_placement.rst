R03: trial placement of both levels
===================================

``make place-pipe abstract-pipe place-top`` at commit 40964e4, four
threads, about 35 s in all. The partition was placed on its designed
floorplan with scan flops swapped in after the floorplan and four chains of
450 flops stitched after global placement. Its timing views, one corner a
session, fed the top, which placed the four instances, its own 2,409 scan
flops in eight chains and its pins.

==========================  ==============  ==============
Figure                      ``tmu_pipe``    ``loach_tmu``
==========================  ==============  ==============
setup WNS, function         +0.667 ns       +1.178 ns
setup TNS, function         0               0
setup WNS, ``scan_en`` free -0.068 ns       +1.045 ns
hold WNS before the tree    -0.472 ns       +0.137 ns
region data path slack      +1.16 ns        \-
==========================  ==============  ==============

The worst partition paths end at the bank output registers (0.67 ns, from
the SRAM's access of 5.19 ns) and at the bilinear colour registers. The
worst top paths end at the AXI address register (``u_axi_master.line_q``)
after the 32-bit add of the base. The partition's region stage keeps 1.16
ns from the fragment and corner registers to ``inside_q``, which leaves
room for the late change. The worst path to ``inside_q`` overall (0.85 ns
at 8 levels) is its load enable from the tag stage's miss, which the late
change does not touch.

With ``scan_en`` free, as the flow repairs it, 8 endpoints fed by ``scan_en``
are late by up to 68 ps (TNS -0.546 ns). They exist only in
the flow's constraints, since sign-off holds ``scan_en`` low in ``func``
and times shift at 40 ns. Hold before the tree is unrepaired, as expected.

Not run: clock tree, routing, extraction, sign-off timing.
