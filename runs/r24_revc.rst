R24: revision C, power recovery, trial and closure
==================================================

Revision C is B1's function laid out afresh at both levels with less power.
B1's power was broken down first from sign-off's run of each level in run
R23 (``scripts/power_table.py``), and the levers were taken in the order of
their share. Each partition lays out in about a minute, so each idea was
judged on sign-off's power and slack of the routed level rather than at
placement.

Breakdown and levers
--------------------

B1's partition drew 11.198 mW. Of its 1,836 flops, 328 sat on the free
clock and drew 1.937 mW, and 210 of those, the region stage's window
corners, drew 1.246 mW without a single toggle on the workload. The tag
lines' state bits, the region result, the miss unit's pointer, slot and
beat count and the 36 spare flops added 0.497 mW. The patch
``revc/01-power.patch`` put each of those groups on a gate opened only when
it can load (rows PW-1 to PW-5 of the specification's table), and made the
banks read only texels with a weight (PW-6). The flow moved each spare flop
behind the nearest gate that the workload opens on fewer than one cycle in
a hundred (PW-7).

The first layout of C at commit fd9387a routed to GDS with no violation at
both levels. Sign-off passed every check of both levels but the run table's
rows and, at the top, the partition's levels check that waits on them. The
rows were then added with ``--record``, and both runs gave SIGNOFF PASS.

==============================  ============  ============  ============  ============
Figure                          B1 partition  C partition   B1 top        C top
==============================  ============  ============  ============  ============
power (mW)                      11.198        8.496         53.722        41.207
clock network (mW)              2.120         1.247         2.692         1.655
sequential (mW)                 4.710         3.037         4.409         3.690
combinational (mW)              2.040         2.024         1.830         1.880
macros or partitions (mW)       2.328         2.187         44.790        33.982
flops on the free clock         328           32            210           89
clock tree buffers              413           418           518           506
setup, slow (ns)                +0.443        +0.281        +0.927        +0.480
hold, fast (ns)                 +0.098        +0.108        +0.047        +0.074
==============================  ============  ============  ============  ============

The partition fell by 24.1% and the unit by 23.3%, against goals of 10.0
and 48.0 mW. The banks made 13,645 reads on the workload against B1's
14,160 (``make revc-reads``). The worst setup path of the partition runs
from ``frag_valid`` into the fragment skid's output gate, a path that the
patch leaves alone (+0.447 ns in B1's layout). The top's hold cells grew
from 114 to 192, 0.069 mW. The top's column is that of its second layout,
below.

The port traces of C and B1 are equal on all 12 locked bench runs
(``make revc-traces``), the case of review row RC-3 passes on both
(``make revc-rc3``), and the floorplan check holds every spare flop behind
a listed gate at both levels.

The top's tree
--------------

The hand-off of the first layout failed its timing model check: at the
slow corner the model of C's top read 6.0 ps less setup than the level at
the ``frag_*`` outputs and 7.5 ps less at the ``pix_*`` outputs, against a
bound of 5 ps, and 5.2 ps at the typical corner. Every group was off in the
same sense, as if the model's clock came about 3 ps later than the
level's, where B1's model had been off by 2.5 ps at most on its outputs.
The tree builder had made C's top tree of 509 inverters in 13 levels, and
B0's and B1's trees are of buffers alone. With the buffers listed to the
tree builder (``flow/loach_tmu_c/cts.mk``, commit bfcc4d0) the tree came
out of 506 buffers in 11 levels, and the model lies within 3.4, 3.3 and
3.1 ps of the level at the slow, typical and fast corners, with ramps and
with the driving cell. The top then draws 41.207 mW in place of 41.133 mW,
with setup +0.480 ns and hold +0.074 ns, and passes every sign-off check.
Flat timing of the assembly gives +0.365 ns of setup and +0.074 ns of
hold. The mechanism by which the inverters moved the model was not traced
further.

Tree settings
-------------

One more lever was tried on the partition, in a separate checkout: the
tree builder's clusters held to 50 um, about the span of eight flops at the
partition's flop density, and its buffers to sizes 2, 4 and 8, since the
leaf buffers of size 16 drew 0.200 mW. The tree grew from 418 to 785
buffers, mostly of size 2, and the partition's power came out at
8.493 mW against 8.496 mW, with setup +0.329 ns and hold +0.128 ns. The
gain is within what a new placement moves, so C keeps B0's settings.

Not done
--------

No power recovery by sizing was run and no SRAM was clocked early, so
review row RC-4 was not exercised. The specification gives the figures of
those levers and of the fill bus's wires.
