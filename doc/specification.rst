Loach-TMU specification
=======================

Loach-TMU is the clipmap texture mapping unit of the image generator. It
accepts two fragments per cycle, filters each one trilinearly from RGBA8
terrain texture held in DRAM, and returns the pixels in fragment order. The
unit has one clock, ``clk``, at 137 MHz and is built in IHP SG13G2.

The top level ``loach_tmu`` contains the fragment distributor, the level
table, an AXI4 read master, the fill bus and the pixel collector. It places
four instances, ``u_pipe0`` to ``u_pipe3``, of one hardened partition, the
texture pipe ``tmu_pipe``. Each pipe tests the fragment against the clip
windows, computes the footprint on two levels, looks it up in its own cache
of 16 texture lines and filters the texels. The pipes share the AXI master,
which fetches their missing lines.

Ports, formats, the sampling arithmetic, the cache rules and the outcome
wherever requests meet are specified in the *Loach-TMU interface*. This
document describes how the unit is built and gives the figures that its
implementation must meet. The changed design is also built as a second speed
grade at 150 MHz, which section 150 MHz grade describes. Revisions B0 and
B1 of the changed design add spare cells and a change made in metal alone,
as section Revision B describes.

Targets
-------

=============================  ==============================================
Item                           Target
=============================  ==============================================
functional clock               7.299 ns (137 MHz) at the slow corner,
                               1.08 V and 125 C
setup uncertainty              0.22 ns
hold uncertainty               0.05 ns, at every corner
on-chip variation              5% early and late, on cells and nets
scan shift clock               40 ns (25 MHz)
fragment ports ``frag_*``      2.9 ns outside, input and output, minimum 0
pixel ports ``pix_*``          3.3 ns outside, input and output, minimum 0
AXI ports ``m_axi_*``          4.0 ns outside, input and output, minimum 0
scan ports in shift            10 ns outside, input and output, minimum 0
port driver and load           ``sg13g2_buf_2`` and 20 fF on every port
hit latency                    at most 18 cycles without contention
hit throughput                 2 pixels per cycle
partition utilization          standard-cell area at least 56% of the core
                               area less the SRAM area, on the routed
                               database
partition outline              near square, at most 1.1:1 and wider than
                               tall, fixed at RTL freeze
die outline                    1.5:1
channels between partitions    at most 50 um wide
static IR drop                 3% per rail, of which 2.0% inside a partition
                               and 1.0% in the top
routing layers                 Metal1 to Metal5 in a partition, with
                               TopMetal1 for its grid, and every metal in
                               the top
scan chains                    at most 600 flops each
=============================  ==============================================

The workload run of the testbench prints ``FIGURE hit_pixels_per_cycle``
and ``FIGURE hit_latency_cycles``. Sign-off records them as
``bench_hit_pixels_per_cycle``, which must be at least 2.0, and
``bench_hit_latency_cycles``, which must be at most 18. Sign-off judges the
two levels ``loach_tmu`` and ``tmu_pipe`` in the modes ``func`` and
``shift``, both clocked by ``clk``.

Size
~~~~

The unit was planned at about 83,000 cells as placed, with about 17,500 in
each partition and 13,000 in the top's own logic. Synthesis of the full RTL
gives far fewer, at every number of clip levels that the RTL accepts. The
counts exclude the SRAMs and, for the top, the partitions.

===============  ===================  ===================
``CLIP_LEVELS``  ``tmu_pipe`` cells   ``loach_tmu`` cells
===============  ===================  ===================
6                11,510               6,398
8                11,359               6,263
10               11,233               6,112
12               11,238               6,105
===============  ===================  ===================

Six clip levels come nearest the planned sizes, so ``CLIP_LEVELS`` is 6.
The planned size is therefore corrected to about 11,500 synthesized cells
for a partition (13,400 placed, with scan flops and placement repair) and
about 6,400 for the top's own logic. The plan's estimate assumed a
texel swizzle of 128 bits ahead of the lerps and a full key comparator for
every bank and line. The pipe weights each lerp towards its odd texel
instead, which needs no swizzle, and compares the level once a line and
each tile coordinate once a line and parity. Nothing was added to reach a
size.

The sign-off limits bound each level at 35,000 cells for a partition and
26,000 for the top. These are ceilings, set at twice the first estimates
because synthesis settings alone can move a count by half. A measured count
under the ceiling is not a miss, and the corrected planned sizes above (run
R02) stand as the reference for later changes.

Function
--------

The fragment stream carries fragments and configuration packets in one
order. A fragment gives s and t in 20.8 fixed point in texels of level 0 and
a level of detail in 4.4 fixed point. A configuration packet rewrites the
base address and window centre of one level and takes effect exactly between
the fragments before it and those after it. Each fragment is answered by one
RGBA8 pixel, with an error bit when one of its texels came from a line that
memory returned with an error response.

The number of clip levels, N, is the constant ``CLIP_LEVELS`` of the package
``tmu_pkg``. It is 6 in this design, and the RTL accepts 6 to 12. It is a
package constant rather than a parameter because the partition is hardened
and instantiated without parameter overrides. The tile coordinate width
``TILE_BITS`` follows from it as the larger of 7 and 17 - N, which is 11 at
N = 6.

Texture in memory
-----------------

Level L of the virtual texture is 2^(20-L) texels on a side, for L from 0 to
15. Levels 0 to N-1 are clip levels, of which DRAM holds only a 1024 x 1024
window around the eyepoint, stored toroidally. Levels N to 15 form the
pyramid and are stored whole. A level is stored as rows of 8 x 8 tiles of
256 bytes, a tile as 16 quads of 2 x 2 texels, and a quad as one 16-byte
AXI beat. One tile is one cache line and is fetched as one burst of 16 beats.
Because a line is 256 bytes at a 256-byte boundary, no burst crosses a 4 KB
boundary. Byte addresses, quad order and texel order are given in the
*Loach-TMU interface*, section Texture addressing.

The table gives the memory that each level occupies at N = 6. Every base
address is a multiple of 256 bytes.

=========  ================  =============  ================  ==========
Level      Texels on a side  Stored         Tiles per row W   Bytes
=========  ================  =============  ================  ==========
0 to 5     2^20 to 2^15      1024 window    128               4 MiB each
6          16384             whole          2048              1 GiB
7          8192              whole          1024              256 MiB
8          4096              whole          512               64 MiB
9          2048              whole          256               16 MiB
10         1024              whole          128               4 MiB
11         512               whole          64                1 MiB
12         256               whole          32                256 KiB
13         128               whole          16                64 KiB
14         64                whole          8                 16 KiB
15         32                whole          4                 4 KiB
=========  ================  =============  ================  ==========

The clip levels take 24 MiB and the pyramid about 1.33 GiB. The unit only
reads memory. A level's contents may change only while ``rst_n`` is low,
or after every pixel of the fragments before a packet for that level has
left the unit and before the first fragment after that packet is offered,
because a cached line is dropped only by such a packet or by reset.

Sampling
--------

The pixel is computed exactly as the *Loach-TMU interface* states in
section Sampling, and the reference model follows the same steps. The
region test runs against all N windows in parallel. A clip level of 1024
texels or fewer (L of 10 or more, which exists only at N of 11 or 12) is
wholly resident and always passes. When the point lies outside every clip
window, no level finer than N, the finest pyramid level, is used.

Pipeline
--------

The distributor sends fragment i of the stream to pipe i mod 4, so each pipe
receives at most one fragment every other cycle. A pipe runs the region test
and the clamp once per fragment. It then sends level L0 and level L1 through
the address, tag, bank and bilinear stages in consecutive cycles, so those
stages work in every cycle. The table gives the edge at which each register
is loaded, counted from the edge k at which the top accepts the fragment
beat. Where two edges are given, the first is for L0 and the second for L1.

==========  =====  ==========================================================
Edge        Block  Register loaded
==========  =====  ==========================================================
k           top    ingress skid buffer
k+1         top    distributor, top side of the partition boundary
k+2         pipe   input skid buffer at the partition pins
k+3         pipe   region result ``inside_q``
k+4         pipe   clamp result (L0, L1 and the level weight)
k+5, k+6    pipe   address A: shift by L, half-texel subtract, wrap
                   (u0, v0, fu, fv)
k+6, k+7    pipe   address B: second texel, storage coordinates, tile, quad
                   and parity of each texel
k+7, k+8    pipe   tag lookup, slot encode and bank address registers
k+8, k+9    pipe   the SRAM macros sample the bank address
k+9, k+10   pipe   bank output registers capture the texels
k+10, k+11  pipe   horizontal lerp, two lerps per channel
k+11, k+12  pipe   vertical lerp, the bilinear result of one level
k+13        pipe   level lerp
k+14        pipe   output skid buffer at the partition pins
k+15        top    collector
k+16        top    egress register, ``pix_valid`` high
==========  =====  ==========================================================

Each bank output is fixed to one parity, so the lerps take the banks in a
fixed order and address B turns each weight towards the odd texel, using
lerp(a, b, x) = lerp(b, a, 256 - x). No parity swizzle stands between the
bank output registers and the lerps.

The answering beat is sampled with ``pix_valid`` high at edge k+17, so the
hit latency is 17 cycles against the bound of 18. Inside the pipe this is 13
cycles from the edge at which its input skid loads the fragment to the edge
at which the top samples the pixel. One cycle remains below the bound and is
kept for a stage that placed timing may need to split. Such a split makes the
latency 18, which still meets the bound but changes the exact figure that
the testbench expects.

Stalls
~~~~~~

The stages after the tag stage move on one back-end advance, which stops only
when the output skid buffer cannot take a pixel. It is computed from
registered state, not from ``pix_ready`` directly. The stages from the input
skid buffer to the tag stage move on a front-end advance, which also stops
while the tag stage holds a lookup that missed. While the front end waits,
the back end drains, and the level lerp holds the result of L0 until that of
L1 arrives.

The distributor moves a beat only when every pipe that it feeds can take its
fragment, and the collector takes pixel j from pipe j mod 4. A stall in one
pipe therefore stops the whole unit once the skid buffers between them are
full. The top counts the fragments in flight in each pipe, from the
distributor to the collector.

Cache, misses and fills
-----------------------

Each pipe holds 16 lines in slots 0 to 15. A line is one tile, tagged by
level and tile coordinates in storage coordinates, with a valid bit and an
error bit. The tags are flops. The texels sit in four banks, each a
``tmu_sram_bank`` wrapper around one ``RM_IHPSG13_1P_256x32_c2_bm_bist``
macro of 256 words of 32 bits. Bank b holds the texels of parity
b = 2 * (v mod 2) + (u mod 2) of every line at word address
{slot[3:0], quad[3:0]}. The four texels of any 2 x 2 footprint have four
different parities, so a footprint reads one texel from each bank in one
cycle at any alignment. The 16 lines of 256 bytes fill the four banks
exactly.

=========================  ====================  =========  ===========
State of one pipe          Size                  Held in    After reset
=========================  ====================  =========  ===========
tags                       16 x (4 + 2T) bits    flops      any value
valid bits                 16                    flops      0
error bits                 16                    flops      0
replacement pointer        4 bits                flops      0
window low corners         N x 2 x 20 bits       flops      0
texel banks                4 x 256 x 32 bits     SRAM       unknown
=========================  ====================  =========  ===========

The tag stage looks up the four texels of one level in one cycle. When a
texel misses, the lookup waits at the tag stage. The pipe requests the
missing lines one at a time on its ``miss_*`` port, lowest bank first. At
each request it invalidates and retags the slot under the round-robin
pointer and moves the pointer on by one. Beat k of the fill writes quad k
of the line into all four banks at {slot, k}, one texel per bank. The line
becomes valid with the sixteenth beat, and its error bit is the OR of
``fill_err`` over the sixteen beats. The lookup is repeated after each fill.

A fill can evict a line that hit earlier in the same lookup, which is then
requested again. Lines filled for one lookup take consecutive slots and
cannot evict each other, and a footprint touches at most four lines, so a
lookup is complete after at most four fills.

Fills against held reads
~~~~~~~~~~~~~~~~~~~~~~~~

Back-pressure on ``pix_ready`` can hold a read that has passed the tag stage
at the SRAM pins for any number of cycles. A fill into its slot would then
return the new line's texels, and a fill beat in the cycle in which the read
is released would put a read and a write on one single-port bank. A pipe
therefore raises ``miss_valid`` only when no read waits between its tag
stage and its bank output registers. The bank output registers hold their
data through their clock gates while the fill writes. No bank sees a read
and a write in the same cycle, and no fill writes a slot that a pending read
uses.

AXI master and fill bus
~~~~~~~~~~~~~~~~~~~~~~~

The top registers each pipe's line request on its own side of the boundary.
The AXI master keeps at most one read per pipe, with ARID equal to the pipe
number, and grants waiting pipes in the order that the *Loach-TMU
interface*, section Where requests meet, gives. It forms the line address
from the base table in the top. Each R beat goes to the pipe that RID names,
so bursts of different pipes may interleave. ``m_axi_rready`` is high
whenever the unit is out of reset, because a pipe with a read outstanding
always has its banks free for the fill.

The R channel is registered at the north end of the spine and again at
mid-spine for the southern pair of partitions. Every signal into a pipe
comes from a flop. A beat with a response other than OKAY sets the error
bit of its line. The line stays valid so that the replay cannot loop, and
every pixel that reads it has its error bit set.

Configuration
-------------

The top holds the base address of all 16 levels. Each pipe holds its own
copy of the N window low corners, (centre - 512) modulo the level size, so
that the region test reads local flops and only writes are broadcast. The
top computes the corner at the write and does not keep the centre.

A configuration packet stops the distributor. Once no pipe holds a fragment,
the top writes the base, and in one registered cycle broadcasts
``cfg_valid``, ``cfg_level``, ``cfg_lo_s`` and ``cfg_lo_t`` to all four
pipes. Each pipe updates the corner of a clip level and invalidates every
line of that level, because a moved window or a new base means new memory
contents. The distributor then resumes with the next beat. The drain takes
the 14 cycles from the distributor to the collector of the last fragment,
the broadcast and the restart. Its cost at the fragment port is given in the
*Loach-TMU interface*, section Where requests meet. A pipe that holds no
fragment has no line request outstanding, so a configuration write never
meets a fill.

Reset
-----

The unit has one clock domain and one reset, ``rst_n``, which is also the
reset of its AXI interface. There is no partial reset. ``rst_n`` is asserted
asynchronously and released through the top's two-flop synchronizer
``tmu_reset_sync``. The synchronized reset is the ``rst_n`` of every
partition, which synchronizes it again, so a partition leaves reset two
edges after the top. Control flops (valid bits, state, counters, tag valid
bits, pointers, corners and the base table) have an asynchronous reset. Wide
datapath flops have none, since a valid bit qualifies their contents.

While any part of the unit is in reset, ``frag_ready``, ``pix_valid``,
``m_axi_arvalid`` and ``m_axi_rready`` are low. The top keeps
``frag_ready`` low until the partitions have also left reset, which gives
the edge that the *Loach-TMU interface*, section Reset, states. A reset
loses every fragment, pixel, line request and cache line in flight and
returns the level table to zero. The memory system must drop any read
outstanding at the assertion. The first beat after the release is accepted
in the first cycle in which ``frag_ready`` is high and is sampled with the
reset table.

Modes and test
--------------

=========  ========  ===========  =============  ================================
Mode       Period    ``scan_en``  ``test_mode``  Use
=========  ========  ===========  =============  ================================
``func``   7.299 ns  0            0              normal operation
``shift``  40 ns     1            1              loading and unloading the chains
=========  ========  ===========  =============  ================================

A capture cycle has ``test_mode`` high and ``scan_en`` low and runs at the
shift clock.

Every flop is a scan flop. The flops are swapped for their scan
counterparts after the floorplan and stitched by placement after the first
global placement, so the RTL declares the scan ports, ties ``scan_out`` low
and leaves ``scan_in`` unread. Each partition has 4 chains and the top has 8
of its own, 24 at the top's pins. No chain is longer than 600 flops, and no
chain ends on the first stage of a synchronizer.

Clock gates are ``tmu_clock_gate`` wrappers around ``sg13g2_slgcp_1``. There
is one per pipeline stage register group, enabled by that stage's valid and
advance, with its test enable on ``scan_en`` so that every flop shifts.
Valid bits and control flops stay on the free clock, except each row of the
base table, which has its own gate and loads only at a packet for its level.
Revision C gates more of them (section Levers). ``scan_en`` reaches the
gates and the scan flops through a buffer tree.

In test mode ``rst_n`` bypasses the synchronizers and reaches the flops
directly, so that the tester controls reset. The SRAMs are disabled, and
the SRAM wrapper forces the read data to zero, because the macro's output is
unknown after power-up and a capture would otherwise load unknown values
into the 128 bank output registers of each partition. The macros' BIST
ports are tied inactive in the wrapper.

The SRAMs, the clock gates and the synchronizers are used only through their
wrapper modules ``tmu_sram_bank``, ``tmu_clock_gate`` and
``tmu_reset_sync``.

Floorplan
---------

Partition
~~~~~~~~~

The outline of ``tmu_pipe`` is near square, wider than tall, and derived
under Main sizes and margins. Every signal pin is on the east edge, which
faces the spine. The four banks form one column at the west edge, in two
pairs whose pins face each other across a shared channel.

======  =============  ======================  ============  ==========
Bank    Parity (u, v)  Place in the column     Orientation   Pins face
======  =============  ======================  ============  ==========
0       even, even     top, on the north edge  R0            south
1       odd, even      second                  MX            north
2       even, odd      third                   R0            south
3       odd, odd       bottom, on the south    MX            north
                       edge
======  =============  ======================  ============  ==========

Banks 0 and 1 hold the texels of even v and banks 2 and 3 those of odd v,
so each horizontal lerp takes its two texels from one pair. Each pair's
channel is 128.52 um wide: a halo of 40 um on both pin sides and a band of
48.52 um of cells between them, which holds the bank output registers, the
hold buffers of the bank inputs and the tie cells next to the pins. The
pairs are 12.50 um apart, and the other sides of the banks keep a 10 um
halo. East of the column, a band of 390.80 um holds the lerp array next to
the channel mouths and the front end (input skid, region test, clamp,
address and tags) at mid-height near the east edge.

The fill bits of banks 0 and 1 (``fill_data[63:0]``) enter at the height of
the north channel and those of banks 2 and 3 (``fill_data[127:64]``) at
the height of the south channel. Fragments, configuration, misses, pixels,
clock, reset and test pins lie between them. Pins are on Metal3 and
Metal5, the kit's horizontal layers, so wires leave the east edge without a
turn. Signals route on Metal2 to Metal5.

The plan put the pairs side by side on the north and south edges. That
arrangement sets a width of 853.28 um, and with the measured cell area it
could not reach 56% (the *Loach-TMU design review*, DR-7).

.. figure:: images/tmu_pipe.png
   :width: 100%

   The routed partition (run R12, ``make partition-picture``): the bank
   column at the west edge with the two pin channels, the pins on the east
   edge and the TopMetal1 supply stripes.

Top
~~~

The die is 1.5:1. The four partitions form two columns with a spine of top
logic between them.

============  ==========  ===========  =============
Instance      Position    Orientation  Pins face
============  ==========  ===========  =============
``u_pipe0``   north-west  R0           east, spine
``u_pipe1``   north-east  MY           west, spine
``u_pipe2``   south-west  R0           east, spine
``u_pipe3``   south-east  MY           west, spine
============  ==========  ===========  =============

MY is FN in DEF. The channel between the two partitions of a column is at
most 50 um wide and holds only wires and repeaters. The spine reaches the
north edge, where the AXI pins and the AXI master sit. Fragment pins are on
the west edge at the west channel and pixel pins on the east edge at the
east channel, and both buses run through those channels to the distributor
and the collector at mid-spine. The fill bus is registered at the north end
of the spine and again at mid-spine for ``u_pipe2`` and ``u_pipe3``. The
top's cells are placed along this data flow, and the rest of the spine is
left empty.

Clocking
~~~~~~~~

``clk`` is the only clock in both modes. Each level has its own clock tree.
A partition's tree starts at its ``clk`` pin and drives its flops, its clock
gates and the SRAMs' clock pins. The top's tree drives the top's flops and
the four partition clock pins, and allows for the insertion delay that the
partitions' timing views give. Port budgets count from the mean clock
arrival at the registers of the level. Flat timing with extracted
parasitics across both levels checks the skew between gated and free
branches and across the partition boundary.

Power
-----

A partition has Metal1 followpins, Metal5 stripes across the SRAMs' Metal4
supply pins, and TopMetal1 stripes that are its supply pins. The top has
TopMetal1 stripes in the spine and the channels, and TopMetal2 straps across
the whole die that join the partitions' TopMetal1 pins. The straps run east
to west, and their ends on the west and east die edges, where the chip's
core ring joins the unit, are the feed points for static IR analysis.

A partition is fed only through the top's straps, so the drops of the two
levels add. The 3% limit per rail is therefore shared out as 2.0% inside a
partition, measured from its supply pins, and 1.0% in the top, measured from
the feed points to the partition pins. The partition takes the larger share
because most of the current is drawn there and reaches the cells through
Metal5 and the followpins, while the top carries it on the thick TopMetal2
straps.

Timing budgets
--------------

The functional clock is timed at the slow corner for setup and at every
corner for hold, with the uncertainties and derates of Targets. A partition
input has 30% of the period from its pin to its first register, and a
partition output 30% from its last register to its pin. The top keeps the
remaining 70% for its register and the spine. The top's port delays are
those of Targets, with the neighbour's side counted outside the unit.

An SRAM read leaves little room between the macro's output and the bank
output register, so that path contains only the wrapper's test-mode gate and
a short wire. The SRAM inputs need about 0.85 ns of hold at the slow corner
and 0.34 ns at the fast one, so hold buffers are expected on every address,
data and enable input of the banks. The region stage keeps at least 1 ns of
setup slack for the late change.

Flat timing across both levels with extracted parasitics is the check of
these budgets. The figures are derived under Main sizes and margins.

Timing exceptions
~~~~~~~~~~~~~~~~~

The constraints hold ``test_mode`` and, in sign-off, ``scan_en`` by case
analysis in each mode, and have one exception of their own: the reset input
of each level is bounded by ``set_max_delay -ignore_clock_latency`` and has
no hold (removal) check.

=============  ====================  ==============================================
Level          Mode                  Bound on ``rst_n``
=============  ====================  ==============================================
``loach_tmu``  ``func``              one period, 7.299 ns
``loach_tmu``  ``shift``             three quarters of the period, 30 ns
``tmu_pipe``   ``func``, ``shift``   the input share of the period, 30%
=============  ====================  ==============================================

In ``func`` the reset reaches only the two flops of ``tmu_reset_sync``,
whose first flop has a constant 1 as its data. A removal miss on either of
them can only make the release one cycle earlier or later, and the second
flop gives the first a full cycle to settle, so only the synchronizer's
output, which is timed like any other register, releases the rest of the
level. Inside a partition the same holds for the partition's own
synchronizer, whose input is the top's synchronized reset. In ``shift``
the reset bypasses the synchronizers under the tester's control, and the
tester holds it steady while it clocks, so no removal check applies. No
multicycle path and no false path between registers of ``clk`` is used.

Provision for the late change
-----------------------------

After the frozen design closes, the region test will accept a level only when
the whole bilinear footprint lies inside its window. The accepted range of
((s_L - 256 lo_s[L]) mod 2^(28-L)) changes from [0, 2^18) to
[128, 2^18 - 128) on each axis, which is [low + 0.5, low + 1023.5) in texels
of level L. A level of 1024 texels or fewer still always passes. Otherwise
the sample falls to the next coarser level through the clamp's nested rule.

The region test is its own module, ``tmu_region``, and the change touches
only its N x 2 comparisons, which are kept together in one generate loop.
Its result register ``inside_q`` keeps its name through synthesis. The
region stage keeps at least 1 ns of slack so that the wider comparison fits
the same cycle, and its placement area is left with room for the added
cells. The partition keeps its outline and pin placement. The change lands
in the partition database for all four instances, and flat timing is rerun
on the assembly.

The frozen RTL and scripts stay as they are. The changed RTL and tests are
applied as a patch to a copy, and the changed database has its own sign-off
configuration with the same limits.

Main sizes and margins
----------------------

Partition outline
~~~~~~~~~~~~~~~~~

The core area A of ``tmu_pipe`` follows from the routed cell area C, the
SRAM area S and the utilization U, as A = C / U + S. Each macro is
416.64 x 118.78 um, so S = 4 x 49,488 = 197,954 um2. The outline is sized
for 58% from the synthesized area with scan flops (210,071 um2) and 13%
growth for the tree and the repairs, which the routed run measured.

The column sets a width of at least 416.64 + 10 um plus the logic band, and
a height of at least 4 x 118.78 + 2 x 40 + 10 = 565 um, so the cells and
the aspect limit set the outline, not the macros.

=========================================  ======================
Quantity                                   Value
=========================================  ======================
synthesized cell area with scan flops      210,071 um2
routed cell area, without fill             236,888 um2
core                                       817.44 x 744.66 um
core less SRAM area                        410,761 um2
routed utilization                         57.67%
outline with its margins                   827.04 x 752.22 um, 1.099:1
=========================================  ======================

The routed figures come from run R09. The plan's side-by-side pairs needed
a core of 853.44 x 778.68 um and gave 50.54% routed (run R08). The plan's
own estimate of 0.33 mm2 of cells would have needed an outline of about
930 x 846 um.

At N = 6 the partition has 321 pins besides its supplies. Along an edge of
752 um, Metal3 and Metal5 at a pitch of 0.42 um offer about 1,790 tracks
each, so the pins take less than a tenth of the positions.

Top die and spine
~~~~~~~~~~~~~~~~~

With partitions of width w and height h, a channel c and no margin at the die
edge, the die is 2h + c high, and at 1.5:1 the spine is
1.5 x (2h + c) - 2w wide.

===========================  ==========  ============  ==========
Partition                    Aspect      Die           Spine
===========================  ==========  ============  ==========
1010 x 780 um                1.29:1      2415 x 1610   395 um
930.6 x 846.0 um             1.10:1      2613 x 1742   752 um
930 x 850 um                 1.09:1      2625 x 1750   765 um
887.3 x 887.3 um             1.00:1      2737 x 1825   962 um
===========================  ==========  ============  ==========

All rows use c = 50 um. The first row is the shape that the *Loach-TMU
design review* rejected under DR-4. Near-square partitions and a 1.5:1 die
together set a spine of about 750 um, far wider than the top's logic needs.

The top's floorplan derives its die from the measured partition outline of
827.04 x 752.22 um. The channels are 49.14 um, a whole number of rows
under 50 um, and the core stands 10.08 um and 11.34 um inside the die. The
die is 2364.48 x 1576.26 um (1.5:1) and the spine 690.24 um. The top's
6,400 cells take about 0.15 mm2, an eighth of the spine's 1.07 mm2, and the
rest of the spine is left empty.

Each channel carries one bus across the width of a partition, with 133
fragment wires on the west side and 70 pixel wires on the east side. A
channel of 50 um has 119 tracks each on Metal3 and Metal5.

SRAM read
~~~~~~~~~

The read path runs from the macro's clock pin through its access time to the
bank output register.

=================================================  =========
Item                                               ns
=================================================  =========
period                                             7.299
setup uncertainty                                  -0.22
access at the slow corner, 5.19 ns with 5% OCV     -5.450
left before the register                           1.629
setup of ``sg13g2_sdfrbp_1`` at the slow corner    about -0.32
left for the gate, the wire and clock skew         about 1.31
=================================================  =========

The test-mode AND gate fits in this margin, which is why the SRAM wrapper
can force the read data to zero without a pipeline stage of its own.

Port budgets
~~~~~~~~~~~~

At a partition boundary, 30% of 7.299 ns is 2.19 ns on the partition side,
so the partition's own constraints place 5.11 ns outside each signal pin.
Each side also subtracts the setup uncertainty, so the split is conservative
by 0.22 ns. At the top's pins, the outside delay leaves the unit the rest of
the period.

===============  =======  ==================  ===========================
Ports            Outside  Inside, less 0.22   Neighbour
===============  =======  ==================  ===========================
``frag_*``       2.9 ns   4.18 ns             rasterizer, adjacent
``pix_*``        3.3 ns   3.78 ns             blender
``m_axi_*``      4.0 ns   3.08 ns             memory fabric across the die
===============  =======  ==================  ===========================

The AXI ports have the least time inside, so the AXI master sits at the
north end of the spine next to its pins.

IR drop
~~~~~~~

===========  =======  ==================
Level        Share    At 1.20 V typical
===========  =======  ==================
partition    2.0%     24 mV
top          1.0%     12 mV
unit         3.0%     36 mV
===========  =======  ==================

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The top has two registers on the way in (ingress and distributor) and two on
the way out (collector and egress). With the 13 cycles inside a pipe, the
hit latency is 17 cycles, one below the bound of 18. Each pipe finishes one
trilinear pixel every two cycles on hits, since both levels share its
address, tag, bank and bilinear stages. Four pipes give 2 pixels per cycle,
one beat of two pixels per cycle at each port, which is 274 million pixels
per second at 137 MHz.

Scan chains
~~~~~~~~~~~

Four chains of at most 600 flops hold 2,400 flops in a partition, and the
top's eight chains hold 4,800 of its own. The top's pins carry 24 chains.
Loading the longest chain takes 600 cycles of 40 ns, which is 24 us.

RTL freeze
----------

The RTL is frozen at commit 1576a1e, the last change to ``rtl/``, whose
reason was a failing gate-level run. The partition outline of
827.04 x 752.22 um (0.622 mm2) and the die of 2364.48 x 1576.26 um
(3.727 mm2) are fixed with it. A later RTL change needs a reason from a
report, a review row or a failing test, and coverage, which continuous
integration holds at 90% of lines and branches, stands at 100% of both at
each level.

Late change
-----------

The late change is prepared as two patches to a copy of the sources, which
``make eco-copy`` applies in ``build/eco/src``. The frozen RTL stays as it
is.

For a level L below 10, each axis now passes when
((s_L - 256 lo[L] - 128) mod 2^(28-L)) < 2^18 - 256, which is the range
[128, 2^18 - 128) of the provision. The corner is taken half a texel higher,
as {lo, 128} in place of {lo, 0}, so each axis keeps a single comparison.
Levels of 10 and above pass as before.

In the RTL the patches change only the comparisons of ``tmu_region``. They
also make the patched rule the model's default, with the frozen checks of
the model's self-test kept explicit, set the region unit test to the patched
rule, and replace the case files with those that the patched model
generates. The bench of the copy reads its cases beside its own source file,
because sign-off runs it from the project root.

The patched partition is synthesized with the script, libraries,
constraints and dont-use list of the frozen one (``eco-synth`` at commit
c745915).

=====================================  ============  ============
Figure                                 Frozen        Patched
=====================================  ============  ============
cells                                  11,510        11,932
cells without buffers                  11,188        11,656
cell area                              183,936 um2   187,851 um2
cells of the region comparisons        667           1,079
region data path slack                 2.761 ns      1.951 ns
=====================================  ============  ============

The region data path runs from the fragment and corner registers to
``inside_q``. Its slack is taken at the slow corner with ideal clocks and
without wire parasitics. The routed frozen partition keeps 1.196 ns on the
same paths with its extracted parasitics (``eco-bounds`` at commit
c745915), so the 1 ns kept
for the change holds. The patched comparison takes 0.81 ns of it after
synthesis, which leaves about 0.4 ns expected on the routed paths. A form
that tests the first and the last half texel beside the frozen comparison
kept 2.433 ns but added 104 more cells.

The patched netlist is proved equal to the patched RTL in both jobs of the
equivalence check, with ``scan_en`` held at 0 and, in the first job,
``test_mode`` also held at 0 (``eco-equiv``). Synthesis stitches no scan, so
no port is left out of the proof.

The changed levels have their own sign-off configurations with the locked
limits of the frozen ones. Each starts from the frozen routed database and
keeps its pins, outline, clock tree and placement, and the top also keeps
its netlist. The partition may remove at most the 698 cells of the routed
comparisons and move as many, and may add at most 1,242, which is the
patched comparison scaled by the 4.6% that layout added to the frozen one,
with 10% more for the repair of the changed nets. The top adds, removes and
moves no cell.

150 MHz grade
-------------

The 150 MHz grade is the changed design of section Late change with ``clk``
at 6.666 ns. A chip takes either grade in the same place, so the grade's top
is a drop-in for the released changed top. It has the same outline of
2364.48 x 1576.26 um and the same pins, with their names, layers, shapes
and order. The partition keeps its outline of 827.04 x 752.22 um. Its pins
may move, because only the grade's own top sees them, but they are placed by
the released partition's pin script. In run R16 every one of its 323 pins
came out where the released changed partition has it.

The grade has its own sign-off configurations, ``tmu_pipe_150`` and
``loach_tmu_150``, and each includes the locked limits of its own name.

Targets of the grade
~~~~~~~~~~~~~~~~~~~~

=============================  ==============================================
Item                           Target
=============================  ==============================================
functional clock               6.666 ns (150.015 MHz) at the slow corner,
                               1.08 V and 125 C
setup uncertainty              0.22 ns
hold uncertainty               0.05 ns, at every corner, the fast one
                               included
on-chip variation              5% early and late, on cells and nets
scan shift clock               40 ns (25 MHz), as released
port delays                    2.9, 3.3 and 4.0 ns outside, as released
hit latency                    at most 18 cycles without contention
hit throughput                 2 pixels per cycle
static IR drop                 3% per rail, 2.0% inside a partition and 1.0%
                               in the top, as released
utilization, routing layers,   as released
cell ceilings
partition outline              827.04 x 752.22 um, width and height each
                               held to within 0.01 um
die outline                    2364.48 x 1576.26 um, width and height each
                               held to within 0.01 um
top pins                       as the released changed top in ports, pin
                               layers and shapes and pin order
partition pins                 placed by the released script, free to move
=============================  ==============================================

The neighbours' delays are set by their own logic and wires, not by this
unit's clock, so the port delays stay at the released figures and the unit's
side of each port path loses the whole difference in period. The limits hold
each outline by its width and its height, because a bound on the area alone
would admit the released die turned on its side (*Loach-TMU design review*,
GR-2).

Against the released changed design only the clock changes. The RTL, the
hit latency of 17 cycles, the pipeline schedule, the case files, the
floorplan and the top's pins are the released ones, so the grade is judged
by the released testbench and its cases unchanged. The budgets that the
project sets as a share of the period follow the clock.

============================================  ===========  ===========
Budget                                        at 7.299 ns  at 6.666 ns
============================================  ===========  ===========
partition port, inside the partition (30%)    2.19 ns      2.00 ns
partition port, outside the partition (70%)   5.11 ns      4.67 ns
bound on a partition's ``rst_n`` (30%)        2.19 ns      2.00 ns
bound on the top's ``rst_n`` (one period)     7.299 ns     6.666 ns
top's scan ports in ``func``, outside (25%)   1.82 ns      1.67 ns
============================================  ===========  ===========

Budgets at 6.666 ns
~~~~~~~~~~~~~~~~~~~

The period less the setup uncertainty is 6.446 ns, which is 0.633 ns less
than at 7.299 ns. A path that a released layout met by less than 0.633 ns
misses the grade on that layout.

The SRAM read runs from the macro's clock pin through its access time to the
bank output register.

=====================================================  ===========
Item                                                   ns
=====================================================  ===========
period                                                 6.666
setup uncertainty                                      -0.22
access at the slow corner, 5.13 ns with 5% OCV         -5.39
left before the register                               1.06
setup of the bank output register at the slow corner   about -0.36
left for the gate, the wire and clock skew             about 0.70
=====================================================  ===========

The access of 5.13 ns is the kit's slow Liberty at its lightest load and
clock ramp, and the routed read wire adds to it. The released table's 1.31 ns
is the margin before the gate and the wire, not the slack. The released
partition kept 0.44 ns on its read path at 7.299 ns (run R12), so on that
layout the read would miss 6.666 ns by about 0.19 ns. In the fresh layout of
run R16 the worst read, from ``A_DOUT[2]`` of bank 1 to
``u_banks.texel[34]``, spends 5.46 ns in the macro at its load, 0.52 ns in
the wire, two inverters and the test-mode gate, and 0.36 ns in the
register's setup. Its register is clocked 0.03 ns before the macro, the
common part of the two clock branches returns 0.04 ns of pessimism, and
sign-off gives +0.124 ns.

At 7.299 ns the late change's region comparison was the changed partition's
worst path with +0.258 ns, and the region enable had +0.366 ns in the frozen
partition (run R10). On those layouts they would miss 6.666 ns by 0.375 ns
and 0.267 ns. Those figures come from the late change made by ECO on the
frozen routed partition, where the new comparison cells had to fit into the
frozen placement. Synthesis with ideal wires and the grade's
constraints (``eco/region_timing.tcl``) gives the region stage +1.318 ns
with the late change's netlist, which is its 1.951 ns at 7.299 ns less
0.633 ns, and +1.661 ns with the grade's own netlist, synthesized at
6.666 ns. Laid out afresh, the region test keeps +0.342 ns and the region
enable +0.324 ns (run R16). The grade therefore needs neither a faster
comparison nor a split of the region or clamp stage. It keeps the RTL and
the latency of 17 cycles, and the cycle below the bound stays free.

The released changed top met 7.299 ns with +0.755 ns, so about +0.12 ns was
expected at 6.666 ns before the top was laid out again. Inside the unit a
path from or to a top port has the period less the outside delay.

===============  =======  =======  ==================
Ports            Outside  Inside   Inside, less 0.22
===============  =======  =======  ==================
``frag_*``       2.9 ns   3.77 ns  3.55 ns
``pix_*``        3.3 ns   3.37 ns  3.15 ns
``m_axi_*``      4.0 ns   2.67 ns  2.45 ns
===============  =======  =======  ==================

At the partition boundary an input or an output keeps 30% of the period,
2.00 ns, inside the partition, and the top keeps the other 4.67 ns for its
register and the spine, as section Timing budgets states for the released
clock.

Measured figures
~~~~~~~~~~~~~~~~

Run R16 synthesized the patched copy at commit 47dccf9 at 6.666 ns, laid out
both levels from the start and ran sign-off on each. Both levels passed
every check but the run table's row, which the grade did not have yet. Run
R17 rebuilt both levels from a clean checkout to the same final layouts,
added the rows with ``--record``, and gave SIGNOFF PASS on
``tmu_pipe_150`` and ``loach_tmu_150``, with ``--release`` as well.

.. image:: images/loach_tmu_150.png
   :width: 600
   :alt: loach_tmu_150 routed, with the four partitions in place

The picture is the grade's routed top, drawn from its merged GDS by
``make grade-picture`` as the README's picture of the released top is.

==================================  ==========================  ===========
Figure                              Changed design at 7.299 ns  Grade
                                    (run R15)                   (R16, R17)
==================================  ==========================  ===========
``tmu_pipe`` synthesized cells      11,932                      11,979
``tmu_pipe`` routed cells           14,762                      14,738
``tmu_pipe`` cell area (um2)        241,651                     240,891
``tmu_pipe`` utilization            58.83%                      58.64%
``tmu_pipe`` setup, slow (ns)       +0.258                      +0.124
``tmu_pipe`` hold, fast (ns)        +0.051                      +0.012
``tmu_pipe`` power (mW)             10.95                       11.66
``tmu_pipe`` static drop, VDD       0.02%                       0.02%
``loach_tmu`` synthesized cells     6,405                       6,396
``loach_tmu`` routed cells          10,338                      10,597
``loach_tmu`` cell area (um2)       220,125                     219,368
``loach_tmu`` setup, slow (ns)      +0.755                      +0.485
``loach_tmu`` hold, fast (ns)       +0.062                      +0.080
unit power (mW)                     50.84                       54.31
``loach_tmu`` static drop, VDD      0.06%                       0.07%
hit latency (cycles)                17                          17
hit throughput (pixels per cycle)   2.0                         2.0
==================================  ==========================  ===========

Utilization is the routed cell area over the core less the SRAMs. Power is
that of the workload at the typical corner, and the workload ran at the
grade's clock in 18,070 ns against 19,788 ns. The unit's power rises by
6.8%, less than the 9.5% of the clock, because the workload took 2.5% less
energy in the new layout. The partition's static drop on VSS is 0.018% and
the top's 0.064%.

The classes below time each routed level on the flow's extraction with the
layout tool's timer, setup at the slow corner and hold at the fast one
(``make classes-pipe150`` and ``make classes-top150``). They collect paths
under 1.0 ns of slack, and a dash marks a class with none.

==============================================  ========  ========
Class of path (worst, ns)                       Setup     Hold
==============================================  ========  ========
partition: SRAM read                            +0.141    \-
partition: SRAM inputs                          \-        +0.013
partition: region test                          +0.342    +0.173
partition: region enable (the stage's gate)     +0.324    +0.502
partition: clamp                                +0.651    +0.141
partition: inputs                               +0.305    +0.096
partition: outputs                              +0.805    +0.103
partition: other                                +0.043    +0.107
top: AXI master                                 +0.455    +0.112
top: input ports                                +0.456    +0.073
top: output ports                               \-        +0.180
top: fill bus                                   \-        +0.125
top: partition boundary                         \-        +0.218
top: other                                      +0.961    +0.089
==============================================  ========  ========

The partition's other worst path runs from a texel register to the bilinear
row register. The partition's timing view carries it to the top as a
minimum period of 6.623 ns at the partition's clock pin, which the top's
sign-off meets by the same 0.043 ns. On sign-off's own extraction the SRAM
read is the partition's worst path. The top's worst setup path in sign-off
runs from ``m_axi_arready`` into the clock gate of an AXI skid buffer, and
its worst hold path from ``m_axi_rdata`` into the north fill register.

On R16's layouts the own checks of the assembly (``make own-checks
ASSEMBLY=grade``) time it flat on sign-off's netlists and parasitics, with
setup +0.138 ns and hold +0.012 ns over both modes and both corners. Its
worst setup and hold lie within 0.014 ns of the levels' own sign-off. The
static drops of the two levels add to 0.090% on VDD and 0.081% on VSS
against 3%. The grade's cases equal the
changed design's in all 16 files, and the unit's abstract equals the
released changed top's in outline, pins and obstructions (*Loach-TMU design
review*, GR-1 and GR-2).

Building the grade
~~~~~~~~~~~~~~~~~~

``make grade-copy`` copies the sources that the late change's copy takes
into ``build/grade/src`` and applies the late change's patches and then the
grade's own, ``grade/*.patch`` in name order, in the same way as
``make eco-copy``. The grade's only patch, ``grade/00-clock.patch``, sets
the clock of the copy's design description to 6.666 ns, so the copy's RTL,
model and cases are those of the late change. The grade's design
descriptions, ``designs/tmu_pipe_150.json`` and
``designs/loach_tmu_150.json``, name the copy's sources and give 6.666 ns,
so sign-off's bench, its gate-level runs and the power workload all run at
the grade's clock.

The levels ``pipe150`` and ``top150`` (``make layout-pipe150``,
``abstract-pipe150`` and ``layout-top150``) synthesize the copy at 6.666 ns
and lay it out from the start in ``build/tmu_pipe_150`` and
``build/loach_tmu_150``. Their flow settings include the released ones and
change only the constraints and the netlist, and the grade's top reads the
grade's partition views. The grade's constraints differ from the released
ones only in the period of ``func``. The top's ``[frozen]`` table holds its
ports, pins, pin order and outline against the routed layout of the released
changed top, which must be built before the grade's top is signed off, and
nothing else, so the grade's cells, placement and wiring are its own. The
released configurations, their patches and their scripts are unchanged.

Revision B: spare cells and a metal-only change
-----------------------------------------------

Revision B0 is the changed design of section Late change at 137 MHz, laid
out afresh at both levels with clusters of spare cells. Like the 150 MHz
grade, its top is a drop-in for the released changed top. Revision B1 is B0
with one functional change made only in the metal and via layers, from B0's
spare cells. In B1 a pixel whose error bit is set leaves the unit with its
alpha (bits 31:24) at zero. Its R, G and B and its error bit are unchanged,
and a lane whose keep bit is clear stays all zero with a zero error bit.

Each revision has sign-off configurations at both levels, ``tmu_pipe_b0``,
``loach_tmu_b0``, ``tmu_pipe_b1`` and ``loach_tmu_b1``, and each includes
the locked limits of its own name.

Targets of B0 and B1
~~~~~~~~~~~~~~~~~~~~

=========================  ================================  ================================
Item                       Revision B0                       Revision B1
=========================  ================================  ================================
functional clock           7.299 ns (137 MHz) at the slow    as B0
                           corner, as released
uncertainty and variation  0.22 ns setup, 0.05 ns hold at    as B0
                           every corner, 5% OCV
scan shift clock           40 ns (25 MHz)                    as B0
port delays                2.9, 3.3 and 4.0 ns outside, as   as B0
                           released
hit latency, throughput    at most 18 cycles, 2 pixels per   as B0
                           cycle
static IR drop             2.0% inside a partition and       as B0
                           1.0% in the top
routing layers             Metal1 to Metal5 in a partition,  as B0
                           every metal in the top
cell ceilings              as released                       as B0
partition outline          827.04 x 752.22 um, width and     as B0
                           height each within 0.01 um
die outline                2364.48 x 1576.26 um, held the    as B0
                           same way
top ports and pins         the released changed top's        as B0
                           ports, pin shapes, pin order
                           and outline
spare clusters             at both levels, on a pitch of     B0's, some of them rewired
                           about 100 um over the
                           standard-cell area
spare share                2 to 3% of the partition's        as B0
                           placed cells
spare flop                 a sink of the clock tree and in   as B0
                           a scan chain, D low, reset
                           inactive
port buffers (top)         one buffer at the pin of every    B0's
                           signal port but ``clk``, the
                           port's only load or driver,
                           fixed within 100 um of the pin
unit timing model          within 5 ps of the level at       as B0
                           every corner, with ramps and
                           with the driving cell
partition utilization      at least 56%                      as B0
start                      synthesis of the changed design   B0's routed databases
held against B0            \-                                base layers, ports, pins, pin
                                                             order and outline at both
                                                             levels, the top's netlist and
                                                             placement
cells                      \-                                none added, removed, resized or
                                                             moved
supply grid                \-                                the partition's TopMetal1 and
                                                             TopVia1, every layer of the
                                                             top's own wiring
Metal5 and Via4            \-                                changed only where a net of the
                                                             change had wiring there in B0,
                                                             each such shape reported
masks                      \-                                only metal and via layers from
                                                             Metal1 to Metal5 differ between
                                                             the merged GDS of B0 and B1
=========================  ================================  ================================

Sign-off's ``[frozen]`` table holds B0's top to the routed layout of the
released changed top in ports, pins, pin order and outline, and nothing
else, so B0's cells, placement and wiring are its own. B1's tables hold
each level against B0's routed database. The partition keeps its base
layers, pins and outline and the layers TopMetal1 and TopVia1, which carry
its supply grid and pins, and the locked goals allow no cell to be added,
removed, resized or moved. The top also keeps its netlist, its placement and
every layer of its own wiring. Sign-off refuses a start equal to the final
layout, so B1's top is held against B0's routed top before its final step,
which has the same cells, places, pins and wires. Sign-off holds no metal
layer below TopVia1 in the partition, so the flow of B1 keeps new wiring
off Metal5 and Via4 and reports every shape on them that the change
removes.

Spare cells
~~~~~~~~~~~

A cluster contains twelve cells. The leakage is the ``cell_leakage_power``
of the kit's typical Liberty (1.20 V, 25 C), an average over the input
states, in its unit of pW.

======  ====================  ============  ==============================================
Role    Cell                  Leakage (pW)  Use
======  ====================  ============  ==============================================
inv     ``sg13g2_inv_1``      63.0          an inversion, and with the NOR2 an OR
nand2   ``sg13g2_nand2_1``    81.2          NAND, or an OR of two inverted inputs
nor2    ``sg13g2_nor2_1``     82.9          NOR, or an inverter with one input on the tie
and2    ``sg13g2_and2_1``     137.6         AND, such as a bit gated by a control
mux2    ``sg13g2_mux2_1``     246.3         a selection, or with one data input on the tie
                                            an AND or an AND with one input inverted
xor2    ``sg13g2_xor2_1``     184.8         parity, or an inversion under a control
a21oi   ``sg13g2_a21oi_1``    114.5         NOT((A1 AND A2) OR B1)
o21ai   ``sg13g2_o21ai_1``    126.6         NOT((A1 OR A2) AND B1)
buf     ``sg13g2_buf_4``      337.4         the fanout of a changed net, or hold delay
flop    ``sg13g2_sdfrbpq_1``  720.8         one bit of state, a full scan flop
tielo   ``sg13g2_tielo``      57.8          the cluster's low net
tiehi   ``sg13g2_tiehi``      58.1          the cluster's high net
======  ====================  ============  ==============================================

The set covers the common repairs with as few cells as possible. An OR is
the NOR2 followed by the inverter, so no OR2 is placed. A MUX2 whose A1
stays on the tie gives A0 AND NOT S, and one whose A0 stays on the tie gives
A1 AND S, so a control can gate a bit in one cell, in either polarity,
without an inverter. The AOI and OAI cells give three-input functions in one
cell. One inverter and one buffer are enough. The buffer takes the fanout
of a changed net, as B1's control needs, and the buffer or the inverter with
the NOR2 as a second inverter adds the delay of a hold repair, so no delay
cell is placed. The flop is the only state element. The gates are of the
smallest drive, which keeps their leakage and area low, while the buffer is
of drive 4 for its fanout.

The share sets the count. At 12 cells a cluster, 2 to 3% of about 15,000
placed cells is 25 to 37 clusters in a partition. The floorplan check's
tile rule, which is the flow's, gives these counts of open tiles on B0's
partition (run R18).

=======  ==========  ===========  ==================================
Pitch    Open tiles  Spare cells  Share of B0's 15,345 placed cells
=======  ==========  ===========  ==================================
100 um   40          480          3.13%
105 um   36          432          2.82%
110 um   36          432          2.82%
115 um   33          396          2.58%
=======  ==========  ===========  ==================================

The plan's pitch of 100 um gives more than 3%. The pitch of 105 um is the
shortest that meets the share, and a longer one only leaves the logic
farther from its nearest cluster. Every logic cell must lie within 0.75
pitch (78.8 um) of a cluster. That is a little more than the half diagonal
of a tile, 0.71 pitch, because a cluster sits at the middle of its tile's
open area rather than of the tile.

The tiles of 105 um start at the lower left corner of the core. A tile gets
one cluster when at least 20% of the points of a 5 um grid over it lie in
rows outside every block and hard placement blockage, each grown by a
clearance of 5 um. In the partition a tile that the core's edge cuts is
judged on a whole tile's area. B0's top judges it on its own part inside
the core (``SPARE_EDGE_TILES``), because the end of the east channel, a
tile 34 um wide at the core's east edge, holds the pixel pins' port buffers
and would otherwise lie 97.5 um from the nearest cluster (run R21). The hard blockages are the SRAM halos in the partition
and the partition halos at the top. The soft blockage that global placement
keeps around a partition is open to spares, as it is to buffers, or the
top's channels would get none. The cluster goes to the open point nearest
the middle of the tile's open area, its cells side by side in two rows, and
detailed placement moves them by a few microns at most. Its cells are named
``spare_<tag>_<role>``, where the tag gives the tile's column and row
(``spare_c07r01_mux2``).

Every gate input and the flop's D are on the cluster's low net
(``spare_<tag>_lo``, from its ``sg13g2_tielo``), and the flop's RESET_B is
on its high net (``spare_<tag>_hi``, from its ``sg13g2_tiehi``). Gate
outputs are left open. The flop's CLK is put on the net of the ``clk`` port
before the clock tree is built, so that clock tree synthesis makes it a sink
like every other flop, and its SCE is on ``scan_en``. The clusters are
inserted after global placement and before the chains are stitched, so
their flops are stitched by location with the other flops. A spare flop
therefore shifts like any other and loads 0 in every functional cycle, and
its Q reaches only the scan path. A change that uses it rewires its D, its
Q and the scan input that its Q drove. The gates, the ties and the two tie
nets are dont-touch, so that repair neither removes nor resizes them. The
flop is left free, because clock tree synthesis does not drive a dont-touch
sink.

A cluster covers 172.37 um2 and leaks 2,211 pW. B0's layouts have these
clusters (the partition from run R18, the top from run R21).

==============  ========  =====  ==========  =========  ==============  =============
Level           Clusters  Cells  Area (um2)  Share      Farthest logic  Leakage (nW)
                                                        cell
==============  ========  =====  ==========  =========  ==============  =============
``tmu_pipe``    36        432    6,205       2.82%      74.3 um         79.6
``loach_tmu``   121       1,452  20,857      12.29%     75.1 um         267.5
unit            265       3,180  45,678      \-         \-              585.9
==============  ========  =====  ==========  =========  ==============  =============

The share is that of the level's placed cells and binds only the
partition. The top's own logic fills about an eighth of the spine, and the
clusters cover the whole spine and both channels. A partition's spares leak
79.6 nW, which is 2.3% of the released changed partition's leakage of
3.48 uW and under 0.001% of its power of 10.95 mW. The unit's 585.9 nW is
about 0.001% of its 50.84 mW (run R15, both at the typical corner).

Port buffers of B0's top
~~~~~~~~~~~~~~~~~~~~~~~~

A block that hands off a timing model buffers its ports at the pins. The
model lumps the wire behind each pin into the pin's capacitance, where the
level sees the wire's resistance as well, so a long wire between a pin and
its first cell puts the model and the level apart. In the released tops
and in B0's first layout the stock flow buffered the ports during global
placement, which pulled each buffer towards the logic in the spine: the
``frag_*`` pins at the west channel's end drove 697 um of wire on average,
and up to 1,064 um, to their first cell (run R20's B0, measured in run
R21). B0's slow-corner model then read the ``frag_*`` input hold 6.0 ps
below the level with ramps at the pins, over the check's bound of 5 ps, and
up to 30 ps apart with the specification's driving cell.

B0's top therefore places one buffer at the pin of every signal port but
``clk``, in a flow step after the pins and the power grid and before global
placement (``flow/loach_tmu_b0/port_buffers.tcl``). An input port gets a
``sg13g2_buf_2`` as its only load, whose small input keeps the pin light
for the driving cell, and an output port a ``sg13g2_buf_4`` as its only
driver, which drives the 20 fF of the budgets with a sharp edge. The logic
moves to the buffer's other net, ``port_NAME_core``. Each buffer is placed
in the free row place nearest its pin, fixed there, and marked dont-touch
with the port's net, so that placement, repair, the spare step and the
router see it and nothing else joins the port. ``clk`` stays the root of its
tree. The reset, ``test_mode``, ``scan_en`` and the scan ports get their
buffer like every other. The scan stitching and the spare step join their
logic to a buffered port on the buffer's core side. The stock flow's own
port buffering is turned off at this level.

The bound of 100 um, pin centre to cell centre (Manhattan), follows from
the free rows at each pin group. The channel ends bind: each channel has 9
rows between the partitions' halos, and the 133 ``frag_*`` ports, 132 of
them inputs, need 320.6 um of row at the west end, or 35.6 um of each row
from the core's edge, which lies 10.08 um inside the die's. Their buffers
then reach about 46 um from the edge and up to 15 um above or below their
pins. The 70 ``pix_*`` ports, 69 of them outputs, need 267.4 um at the east
end, 29.7 um of each row. The ends of the spine have rows across its whole
width of 690 um: the 192 ``m_axi_*`` ports need 542.9 um of row and the 51
clock, reset and scan ports 157.1 um, three rows or fewer over their pins.
The nearest-place rule therefore keeps every buffer within about 60 um,
and within 100 um the channel ends hold 9 rows of about 90 um, 2.5 times
the row that the ``frag_*`` buffers need. The floorplan check holds each
buffer to the bound.

=============================  ======  =========  ===============
Pin group                      Ports   Buffers    Farthest buffer
                                       in / out   (run R21)
=============================  ======  =========  ===============
west channel end (``frag_*``)  133     132 / 1    59.2 um
east channel end (``pix_*``)   70      1 / 69     60.3 um
north end of the spine         192     135 / 57   24.2 um
(``m_axi_*``)
south end of the spine (scan,  51      27 / 24    24.2 um
reset, test)
=============================  ======  =========  ===============

The long wire from a pin group to the logic now lies behind the buffer,
inside the block, where the model's arcs include it. The repair may buffer
it further; in run R21 it added no repeater there, since a ``sg13g2_buf_2``
drives the 980 um from the west pins to the spine within the slew and
capacitance limits. B0's unit model then lies within 4.1 ps of the level at
every corner and port group, with ramps and with the driving cell alike,
and the model check binds both for B0 and B1 (section Measured figures).
The released designs and the grade keep the stock flow's port buffers.

B1's change
~~~~~~~~~~~

The change lies in ``tmu_pipe`` at one site. ``pixel[31:24]`` is gated by
``pixel_err`` between the level lerp's output register and the pixel output
skid ``u_pix_skid``, so no net that reaches a partition pin changes. Both
come from the same register stage, so a pixel held by back-pressure keeps
its own error bit. The RTL, the model and the case files are patched at the
same site (``revb/b1/*.patch``, applied after the late change's patches).
The skid's registers then load the same values in the RTL and in B1's
netlist, and the equivalence check can match them register by register
(*Loach-TMU design review*, RB-4).

The site is not at the pins. The partition's pins alternate between Metal3
and Metal5, so ``pix_data[24]``, ``[26]``, ``[28]`` and ``[30]`` are on
Metal5. A gate at the pins would have to cut those nets and remove their
Metal5 and Via4 wiring, and a router held below Metal5 could not reach the
pins. An output also keeps only its 30% share of the period, 2.19 ns,
inside the partition. Ahead of the skid the gate lies on a path from
register to register with nearly the whole period (RB-2 and RB-5).

Making B1
~~~~~~~~~

B1's partition is an edit of B0's routed database. The sources are the
eight alpha registers ``u_level_lerp.pixel[31:24]`` and the control is
``u_level_lerp.err_out``. The functional loads of each source move to a new
net driven by a spare gate, and its scan load, the scan input of the next
flop in its chain, stays on the ungated register, so the chains are
unchanged. A bit takes the free spare gate nearest the middle of its
register and loads. A MUX2 is used with A0 on the register, A1 left on the
tie and S on the control, so that it passes the bit while the error bit
is low and gives zero while it is high. An AND2 takes the bit on A and the
control through the cluster's inverter on B. The inverter is one more cell
and one more branch of the control, so an AND2 counts 100 um farther than a
MUX2. The control's new loads hang on it directly while its fanout stays
within 8, the fanout limit of the kit's Liberty, and otherwise behind spare
buffers of at most 8 loads each, taken from the clusters nearest those
loads. No cell is added, removed, resized or moved.

The changed nets are routed in a scratch session of the same database, in
which every other net becomes special, its wires and vias turned into
special shapes, so that the router takes them as fixed. The changed nets
route on Metal2 to Metal4, with Metal1 for pin access, and the router must
leave no violation. Only their wiring is kept. It is spliced into B0's
routed DEF, where every other net keeps B0's wiring. The splice fails when
a net outside the change has new connections, when a net of B0 is missing,
when a changed net has no wiring, or when a changed net has new wiring on
Metal5 or Via4, and it reports every Metal5 and Via4 shape that the change
removes. B1's DEF is then read into a database and taken through the
flow's final report, GDS, parasitics and views, and its abstract must equal
B0's. B1's top is B0's routed DEF read again with B1's partition views, and
its DEF must equal B0's.

In run R19 the edit made the eight bits on 11 spare cells of six clusters,
6 MUX2, 2 AND2 with their clusters' inverters and one buffer, and changed 26
nets, 11 of them new. The reach is from the middle of the register and its
loads to the gate, and for the inverters and the buffer from the control
register.

=============  =======================  ====================  ==========
Alpha bit      Spare cell               Centre (um)           Reach (um)
=============  =======================  ====================  ==========
24             ``spare_c07r00_mux2``    780.96, 51.03         40.5
25             ``spare_c07r01_mux2``    779.04, 156.87        75.8
26             ``spare_c06r00_mux2``    677.76, 51.03         118.0
27             ``spare_c06r01_mux2``    675.36, 156.87        130.1
28             ``spare_c07r02_mux2``    769.44, 262.71        157.4
29             ``spare_c07r01_and2``    776.88, 164.43        53.2
30             ``spare_c07r00_and2``    764.40, 51.03         70.7
31             ``spare_c06r02_mux2``    673.92, 258.93        178.2
control        ``spare_c07r01_inv``     775.92, 160.65        56.7
control        ``spare_c07r00_inv``     770.16, 51.03         166.5
control        ``spare_c07r01_buf``     774.72, 156.87        60.6
=============  =======================  ====================  ==========

The control register already had three loads, so its eight new ones (six
MUX2 selects and two inverters) hang on one spare buffer, which leaves the
register with four. The new wiring is 3,090 um long, 18 um on Metal1, 782 um
on Metal2, 1,313 um on Metal3 and 975 um on Metal4, with 307 vias, and the
router left no violation. The change removed no Metal5 or Via4 shape.

On the flow's extraction the paths through the new gates keep +5.043 ns of
setup at the slow corner and +0.233 ns of hold at the fast one (run R19,
``build/tmu_pipe_b1/timing.rpt`` of ``make revb-pipe``). The worst setup
path runs from the control register through the buffer and the MUX2 of bit
31 into the skid's output register, and the worst hold path from the
register of bit 29 through its AND2 into the skid register. The whole partition keeps
+0.347 ns of setup and +0.097 ns of hold on the same extraction.

B1 is made on B0's placement and inherits its hold margin. With the
released hold margin of 0.1 ns, a first sign-off of B0 in run R18 kept
+0.001 ns on an SRAM address, so B0's partition repairs hold to 0.15 ns.

Masks
~~~~~

``make mask-list`` compares the merged GDS of B0 and of B1 at each level,
layer by layer and cell by cell (``scripts/mask_list.py``). For each cell in
both layouts, the places where its own shapes or its instance lists differ
are found, and the flat content of both layouts is compared there with an
XOR. Instances in one list only are drawn in a scratch cell on each side,
so that a via that the router placed counts as metal and a moved standard
cell as its base layers. The list fails on a changed layer outside Metal1 to
Metal5 and their vias, on layouts with no difference, and on a file that it
cannot read.

In run R19 both levels give the same seven layers, all of them in the cell
``tmu_pipe``.

==========  ======  ===========  ========
Layer       Number  XOR (um2)    Polygons
==========  ======  ===========  ========
Metal1      8/0     2.498        40
Via1        19/0    2.369        71
Metal2      10/0    147.612      170
Via2        29/0    5.611        156
Metal3      30/0    288.260      82
Via3        49/0    1.264        35
Metal4      50/0    191.814      17
==========  ======  ===========  ========

Metal5, Via4, TopVia1, TopMetal1, TopMetal2 and every base layer are
unchanged, so B1 needs new masks for Metal1 to Metal4 and Via1 to Via3 only.

Measured figures
~~~~~~~~~~~~~~~~

The figures of B0's partition come from run R18 and those of B1's from run
R19. The tops of both come from run R21, which laid out B0's top again with
its port buffers. Every level passed every sign-off check, and the
clean-checkout run R22 gave SIGNOFF PASS on all four configurations with
``--release`` and the same layouts.

.. image:: images/loach_tmu_b0.png
   :width: 600
   :alt: loach_tmu of revision B0 routed, with the four partitions in place

The picture is B0's routed top, drawn from its merged GDS by
``make revb-picture`` as the README's picture of the released top is. The
top's clusters show as the regular marks in the empty part of the spine
and in the two channels, and its port buffers as the small blocks at the
channels' outer ends and at the north and south ends of the spine (run
R21).

==================================  ================  ================  ================
Figure                              Changed design    Revision B0       Revision B1
                                    (run R15)         (R18, top R21)    (R19, top R21)
==================================  ================  ================  ================
``tmu_pipe`` synthesized cells      11,932            11,932            B0's
``tmu_pipe`` routed cells           14,762            15,345            15,345
``tmu_pipe`` spare cells            \-                432               432, 11 used
``tmu_pipe`` cell area (um2)        241,651           249,652           249,652
``tmu_pipe`` utilization            58.83%            60.78%            60.78%
``tmu_pipe`` setup, slow (ns)       +0.258            +0.443            +0.443
``tmu_pipe`` hold, fast (ns)        +0.051            +0.098            +0.098
``tmu_pipe`` power (mW)             10.95             11.19             11.20
``loach_tmu`` synthesized cells     6,405             6,382             B0's
``loach_tmu`` routed cells          10,338            11,812            11,812
``loach_tmu`` spare cells           \-                1,452             1,452, none used
``loach_tmu`` port buffers          \-                446               446
``loach_tmu`` cell area (um2)       220,125           243,228           243,228
``loach_tmu`` setup, slow (ns)      +0.755            +0.927            +0.927
``loach_tmu`` hold, fast (ns)       +0.062            +0.047            +0.047
unit power (mW)                     50.84             53.70             53.72
unit model, largest difference      4.4 ps, ramps     4.1 ps, ramps     4.1 ps, ramps
from the level                      only              and driving cell  and driving cell
changed mask layers                 \-                \-                7
==================================  ================  ================  ================

Utilization is the routed cell area over the core less the SRAMs. The
partition's routed cells grow by 583 over the released changed partition,
432 of them spares, and its cell area by 8,001 um2, 6,205 um2 of it spares.
B1's partition synthesis of the patched RTL, the reference of sign-off's
equivalence check, has 11,967 cells. Flat timing of either assembly on
sign-off's netlists and parasitics gives +0.477 ns of setup and +0.047 ns
of hold over both modes and both corners, and the static drops of the two
levels add to 0.093% on VDD and 0.089% on VSS (``make own-checks
ASSEMBLY=b0`` and ``b1``, run R21). The power of the unit rises by 5.6%
over the released changed design, 0.24 mW in each partition and the rest
in the top, whose clusters and buffers add 23,103 um2 of cells. The top's
hold binds at ``m_axi_rdata[0]`` into ``u_fill_bus.north_q[0]``, whose
input buffer and register both sit at the north end of the spine.

Building revision B
~~~~~~~~~~~~~~~~~~~

B0 is built from the late change's copy (``make eco-copy``). The levels
``pipeb0`` and ``topb0`` (``make layout-pipeb0``, ``abstract-pipeb0`` and
``layout-topb0``) synthesize the copy and lay it out from the start in
``build/tmu_pipe_b0`` and ``build/loach_tmu_b0``. Their flow settings
include the released ones and add the spare step after global placement,
with the pitch, clearance and open share of the tile rule, and the
partition's hold margin. The top reads B0's partition views, and its die,
partition places and pins come from the released scripts unchanged. Its
port buffer step runs after the power grid, with the master of each
direction and the bound as settings, and the spare step judges edge tiles
on their part inside the core.

``make revb-copy`` copies the sources into ``build/revb/b1/src`` and
applies the late change's patches and then B1's own, ``revb/b1/*.patch`` in
name order. ``make revb-synth`` synthesizes B1's partition for the proof of
its final netlist only, since B1's layout is B0's netlist edited.
``make revb-pipe`` makes B1's partition from B0's routed database (the
edit, the scratch routing, the splice, the final steps, parasitics, views
and the timing through the new gates), and ``make revb-top`` reads B0's top
with B1's views and checks that its DEF equals B0's. ``make mask-list``
writes the mask lists of both levels into ``build/revb``.
``make signoff-revb`` runs all of this, the four sign-off runs, the own
checks of both assemblies and the mask list. It builds the released changed
top first, because B0's top is held against it. ``make handoff-b0`` and
``make handoff-b1`` write the hand-off of each revision with the list of
unused spare cells of each level, and B1's with its mask list. The released
configurations, the grade, their patches and their scripts are unchanged.

Revision C: power recovery
--------------------------

Revision C is revision B1's function, the changed design with the alpha of
every error pixel forced to zero, made with less power at the same targets.
It is laid out afresh at both levels as a drop-in for the released changed
top and keeps revision B's spare clusters and the top's port buffers. Its
levels are ``tmu_pipe_c`` and ``loach_tmu_c``. The released designs, the
grade, B0 and B1 are unchanged.

Targets of C
~~~~~~~~~~~~

Sign-off's ``power_mw`` on the locked workload at 7.299 ns must be at most
10.0 mW for ``tmu_pipe_c`` and at most 48.0 mW for ``loach_tmu_c``, which
counts each partition at its own run's figure. Every other target is B0's,
including the spare clusters, the port buffers and the unit timing models
within 5 ps of the level with ramps and with the driving cell. C is
cycle-equivalent to B1 at the unit's ports: on every run of the locked
bench, every transfer on every interface happens in the same cycle with the
same data. Valid and ready are compared in every cycle and a payload in
every cycle whose valid is high, because C may hold a value that B1 changes
on an idle cycle. The ports keep B1's values.

Power of B1
~~~~~~~~~~~

B1's power was broken down from sign-off's own run of each level (run R23)
by ``scripts/power_table.py``, which reads sign-off's figures, its power of
each instance and the workload's activity of each pin, and traces every
flop's clock pin back to its gate or to ``clk``. The tables below are its
figures in mW. The class split is summed from the instances as sign-off
classes them and agrees with sign-off's class figures within 0.0005 mW.

=================  ==========  =========  ==========  ===============
Class              ``tmu_pipe_b1``        ``loach_tmu_b1``
-----------------  ---------------------  ---------------------------
\                  Internal    Total      Internal    Total
=================  ==========  =========  ==========  ===============
clock network      1.123       2.120      1.383       2.692
sequential         4.426       4.710      3.899       4.409
combinational      0.763       2.040      0.339       1.830
macro              2.296       2.328      \-          \-
partitions         \-          \-         \-          44.790
total              8.608       11.198     5.621       53.722
=================  ==========  =========  ==========  ===============

In the partition 1,508 of 1,836 flops (82%) sit behind a gate, at a mean
enable of 0.159, and draw 2.773 mW. The other 328 flops on the free clock
draw 1.937 mW and load 1.407 mW of the tree. Among them the window corners
of the region stage (``u_region.g_level[*].lo_s_q`` and ``lo_t_q``, 210
flops) draw 1.246 mW and never toggle on the workload, because they load
only on a configuration packet. The tag lines' valid and error bits (32
flops) draw 0.180 mW, the region result 0.035 mW, the miss unit's pointer,
slot and beat count (12 flops) 0.064 mW and the 36 spare flops 0.218 mW.
The clock tree has 413 buffers for 2.025 mW, 1.069 mW of it in the 122
leaf buffers of sizes 8 and 16. Each bank is enabled on 39.2% of the
cycles, reads on 32.7% and writes on 6.5%, and the four banks draw
2.328 mW. The 274 hold cells at the SRAM address and data inputs draw
0.061 mW.

In the top 2,320 of 2,530 flops (92%) sit behind a gate. The 210 on the
free clock draw 1.244 mW, and 121 of them are the spare flops, at 0.722 mW,
spread over the spine and the channels so that the tree reaches every
tile. The tree has 518 buffers for 2.565 mW. The skid registers of the
distributor and the collector (mean enable 0.163), the fill bus's north and
mid registers (0.248 and 0.124) and the level table's broadcast (0.006)
already load only with their own transfers.

Each clock pin costs about 25.2 fJ a cycle at the typical corner
(internal and switching) and a gate's own clock pin 21.7 fJ, paid whether
it is open or not, with about 15 fJ more on its output when open. A group
of n flops with a measured enable e is gated only where n x 25.2 x (1 - e)
exceeds 21.7 + 15 e (fJ), which a group loading every cycle never does.

The goal asks 1.2 mW of the partition and 5.72 mW of the unit. The window
corners alone promise about 1.24 mW in each partition, and with the other
free-clock groups and the spare flops about 1.7 mW, before the tree's
saving. The levers were taken in the order of their share.

Levers
~~~~~~

Each RTL change of C lives in ``revc/01-power.patch``, applied to the late
change's copy after B1's patches, and names its row below. The figures are
those of the same rows of the power table before and after, from runs R23
and R24.

=====  ============================================  ====================  ==============
Row    Lever                                         Expected (mW)         B1 to C (mW)
=====  ============================================  ====================  ==============
PW-1   window corners on a gate opened by a          1.24, 210 flops at    1.246 to 0.008
       configuration packet (``u_window_gate``)      e = 0.006
PW-2   region result on a gate opened with the       0.03, 6 flops at      0.035 to 0.006
       stage (``u_inside_gate``)                     e = 0.163
PW-3   tag lines' valid and error bits on a gate     0.17, 32 flops at     0.180 to 0.014
       opened by a request, a fill write or a        e = 0.075
       configuration packet (``u_state_gate``)
PW-4   victim pointer and fill slot on the           0.04, 8 flops at      0.040 to 0.005
       existing request gate                         e = 0.004
PW-5   fill beat count on a gate opened by a         0.02, 4 flops at      0.024 to 0.004
       request or a fill write (``u_beat_gate``)     e = 0.069
PW-6   bank reads only for texels with a weight      bounded by the        2.328 to 2.187
                                                     workload's zero       (banks)
                                                     weights
PW-7   spare flops behind the nearest quiet gate     0.21 (partition),     0.218 to 0.006,
       (``SPARE_CLOCK_GATES``)                       0.71 (top)            0.722 to 0.009
\      the tree, with 296 fewer free-clock sinks     not estimated         2.025 to 1.138
       in the partition and 121 fewer in the top                           (partition),
                                                                           2.565 to 1.526
                                                                           (top)
=====  ============================================  ====================  ==============

For PW-6 a bank is read only for a texel that the pixel uses. The lerp
weight towards the odd texel of an axis is 0 or 256 when the fraction is
zero, and ``(a * (256 - w) + b * w + 128) >> 8`` does not depend on the
other texel then, so the bank of that texel is left unread. A far lookup
with a zero level weight reads no bank. The tag lookup, the misses and
``pix_err``, the OR of the error bits of every line that the lookups touch,
do not change. A bank left unread keeps its address register and its
capture takes zero in place of its output word, which is unknown after
power-up. On the workload the banks make 13,645 reads against B1's 14,160
(3.6% fewer), and the read share falls from 32.7% to 31.4% of the cycles
(``make revc-reads``). A lookup loads the address of a bank only for that
bank's own read, which may wait a few cycles behind a stall, and while a
line request is open the fill loads every bank's address.

The new gates sit where global placement puts them, next to their sinks,
and C keeps B0's settings of the tree builder (clusters of 8, skew bound
0.15 ns), with the top's tree held to buffers as B0's is. The levers left out:

* Power recovery by downsizing (*Loach-TMU design review*, RC-4). The
  combinational class draws 2.02 mW in the partition, 0.36 mW of it in
  repair buffers. Both goals were met with 1.5 mW and 6.8 mW to spare, and
  every downsized cell takes slack that a later metal change needs, so no
  recovery was run.
* An earlier clock at the SRAMs, to drop the hold cells at their inputs.
  Those cells draw 0.061 mW in each partition, and the lever would move
  setup margin to the SRAM read path, so it was not taken.
* Tree settings derived from each level's sink spread. The tree's power
  fell by 0.89 mW in the partition and 1.14 mW in the top with the sinks
  that C takes off the free clock, and the leaf buffers of sizes 8 and 16
  still draw 0.53 mW in the partition. The settings were not changed.
* Wires that toggle only with a transfer in the top. In B1 the pipes'
  fragment inputs, the collector's inputs and the level table's broadcast
  already change only with their own transfers. The north fill register
  feeds pipes 0 and 1 on the beats of pipes 2 and 3 too. Its fill-data
  buffers draw about 0.37 mW, and splitting it would save at most half of
  that for 130 more flops, so it was not taken. C's top keeps B1's RTL.

Measured figures
~~~~~~~~~~~~~~~~

Run R24 laid out both levels of C from the start at commit fd9387a and
signed them off. Both levels passed every check but the run table's rows,
which ``--record`` then added. The top was laid out again with its tree of
buffers at commit bfcc4d0 and signed off once more, and its figures below
are from that layout.

.. image:: images/loach_tmu_c.png
   :width: 600
   :alt: loach_tmu of revision C routed, with the four partitions in place

The picture is C's routed top, drawn from its merged GDS by ``make
revc-picture`` as the README's picture of the released top is.

==================================  ================  ================
Figure                              Revision B1       Revision C
                                    (R19, top R21)    (R24)
==================================  ================  ================
``tmu_pipe`` synthesized cells      11,967            11,766
``tmu_pipe`` routed cells           15,345            15,250
``tmu_pipe`` spare cells            432, 11 used      432
``tmu_pipe`` cell area (um2)        249,652           249,641
``tmu_pipe`` utilization            60.78%            60.78%
``tmu_pipe`` setup, slow (ns)       +0.443            +0.281
``tmu_pipe`` hold, fast (ns)        +0.098            +0.108
``tmu_pipe`` power (mW)             11.20             8.50
``loach_tmu`` synthesized cells     6,382             6,385
``loach_tmu`` routed cells          11,812            11,874
``loach_tmu`` port buffers          446               446
``loach_tmu`` cell area (um2)       243,228           242,473
``loach_tmu`` setup, slow (ns)      +0.927            +0.480
``loach_tmu`` hold, fast (ns)       +0.047            +0.074
``loach_tmu`` own power (mW)        8.93              7.23
unit power (mW)                     53.72             41.21
==================================  ================  ================

The partition falls by 2.70 mW (24.1%) and the unit by 12.51 mW (23.3%).
By class the partition's clock network falls by 0.873 mW, its sequential
class by 1.673 mW, its macros by 0.140 mW and its combinational class by
0.015 mW. The top's own cells fall by 1.71 mW, of which 1.038 mW is the
clock network and 0.719 mW the sequential class, while its hold cells
grow from 114 to 192 and add 0.069 mW. Left free, the tree builder built
C's top of 509 inverters, and the top's timing model then read up to
7.5 ps from the level at the slow corner, against the bound of 5 ps. B0's
top tree is of buffers alone, so C's top lists the buffers to the tree
builder (``flow/loach_tmu_c/cts.mk``), and its model lies within 3.4 ps. The partition's worst setup path
runs from ``frag_valid`` into the gate of the fragment skid's output
register (+0.447 ns in B1's layout), a path that C's patch does not
change.

Power tables
~~~~~~~~~~~~

The tables below are written by ``make revc-power-tables`` from the
sign-off runs of B1 and C, each level's run of R23 and R24, with every
figure in mW unless a column says otherwise.

Partition
.........

.. include:: power/tmu_pipe.rst

Top
...

.. include:: power/loach_tmu.rst

Building revision C
~~~~~~~~~~~~~~~~~~~

``make revc-copy`` copies the sources into ``build/revc/src`` and applies
the late change's patches, B1's and then C's own, ``revc/*.patch`` in name
order. The levels ``pipec`` and ``topc`` (``make layout-pipec``,
``abstract-pipec`` and ``layout-topc``) synthesize the copy and lay it out
from the start in ``build/tmu_pipe_c`` and ``build/loach_tmu_c``. Their
flow settings are B0's, with the spare flops' clocks moved after the spare
step (``flow/common/spare_clocks.tcl``) to the nearest gate of
``SPARE_CLOCK_GATES``, the gates that the workload opens on fewer than one
cycle in a hundred. ``make revc-traces`` compares the port traces of C and
B1 on every locked bench run, and ``make revc-rc3`` runs the case of review
row RC-3. ``make signoff-revc`` runs all of this, the two sign-off runs
and the own checks of C's assembly, after building the released changed
top against which C's top is held. ``make handoff-c`` writes C's hand-off.

Reach of the spare flops' clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal change that uses a spare flop behind a quiet gate moves its clock
pin onto the net of a free-clock pin within the spare reach of 100 um. A
free-clock pin is the CLK pin of one of the level's own registers or clock
gates on the free clock, which is the net of the ``clk`` port and every net
that it reaches through buffers, inverters and delay cells alone, ahead of
every clock gate. The pin must carry the clock's own phase, counted through
the inverters of the tree. Pins on the port's net never count, nor do pins
on a net into a macro's or a partition's clock pin, on a net that leads
through repeaters to such pins alone, or on a net of the opposite phase
(the *Loach-TMU design review*, rows RD-9 and RD-10). Those nets run 0.5 to
1.0 ns ahead of the registers, so a flop moved onto one would lose that
much setup. The pins of other spare flops never count, and a spare flop
whose own clock pin already lies on a counted net needs no change. A
flop's reach is the Manhattan distance between the nearest shapes of the
two pins, the shortest rectilinear wire that a change could lay.

``scripts/spare_reach.py`` measures this on a routed level (``make
spare-reach``). For each chosen pin it gives the clock arrival at the slow
and fast corners against the median over the level's own registers, from
static timing with propagated clocks on the flow's extracted parasitics
(``scripts/clock_arrival.tcl``). The measure fails on a level without a
free-clock pin and on arrival files that are missing or lack a chosen pin,
and ``make spare-reach-test`` shows a spare flop out of reach on one bad
input of each excluded kind. Run R26 measured on a looser definition that
also counted those nets and the input pins of the tree's own buffers. On
this definition run R27 gives, for C's routed levels and for D's levels as
run R26 laid them out:

=================  ============  =============  =============  ===================
Level              Spare flops   Beyond 100 um  Farthest       Chosen pins, slow
=================  ============  =============  =============  ===================
``tmu_pipe_c``     36            9              318.19 um      -0.718 to +0.003 ns
``loach_tmu_c``    121           73             865.45 um      -0.833 to -0.012 ns
``tmu_pipe_d``     49            22             329.45 um      -0.577 to -0.012 ns
``loach_tmu_d``    180           120            996.25 um      -0.893 to +0.020 ns
=================  ============  =============  =============  ===================

C stays as released, and its flops beyond reach are listed in
``doc/reach/`` (``make revd-reach-tables``). Row PW-7's claim does not hold
for C. In its partitions the flops beyond reach sit at the north and south
ends, away from the free clock's few sinks. In its top the free clock feeds
only the spine's own registers and gates besides the partitions' clock
pins, so it reaches neither the channels nor the ends of the spine. The
chosen pins are mostly clock gates' inputs, which arrive up to 0.8 ns ahead
of the registers, so a change that takes one must still allow for that
early clock. D's rule is given in section Closure of D.

Derivative D: a 32-line cache on 512 x 32 banks
-----------------------------------------------

Derivative D is revision C with twice the texture cache in each pipe, for
image generators whose terrain passes touch more than 16 lines a pipe. Each
pipe holds 32 lines of 8 x 8 texels in four
``RM_IHPSG13_1P_512x32_c2_bm_bist`` banks, so the unit still has 16 macros.
Everything else is C's: the ports and their values, the level table, the
AXI master and the fill bus, the alpha of error pixels, C's power levers,
revision B's spare clusters and the top's port buffers. D is not a drop-in
for the released top, because its partition and top have new outlines and
its top has more scan ports. Its levels are ``tmu_pipe_d`` and
``loach_tmu_d``. The released designs, the grade, B0, B1 and C are
unchanged.

Targets of D
~~~~~~~~~~~~

The functional and scan clocks, the uncertainties, the on-chip variation,
the corners, the port delays, the IR split and the routing layers are those
of section Targets. The table gives the targets that D changes or adds.

=============================  ==============================================
Item                           Target
=============================  ==============================================
cache of each pipe             32 lines of 8 x 8 texels in four 512 x 32
                               banks
hit latency                    at most 18 cycles, and 17 while the tag stage
                               takes one cycle
hit throughput                 2 pixels per cycle on the locked workload
partition utilization          standard-cell area at least 56% of the core
                               area less the SRAM area, on the routed
                               database
partition outline              new, near square, at most 1.1:1, fixed at
                               D's RTL freeze
die outline                    new, 1.5:1, channels at most 50 um wide,
                               fixed at D's RTL freeze
scan chains                    five in a partition and eight in the top, 28
                               at the top's pins, at most 600 flops each
cells                          at most 35,000 in a partition and 26,000 in
                               the top
power                          sign-off's ``power_mw`` on the locked
                               workload at 7.299 ns, at most 10.0 mW for
                               ``tmu_pipe_d`` and 48.0 mW for
                               ``loach_tmu_d``
unit timing models             within 5 ps of the level, with ramps and with
                               the driving cell
=============================  ==============================================

Function of D
~~~~~~~~~~~~~

D gives C's pixels in C's order, with the same keep, error bit and data,
wherever every read of a line gets the same answer from memory, as the
testbench's memory does. Only the cycles and the AXI reads differ, because
a line that C has evicted may still be held in D, which then needs no fill
for it.

A line keeps its error bit until it is replaced (the *Loach-TMU design
review*, RD-8). With a memory whose answer changes, D can therefore report
an error on a pixel that C reports clean. For example, pipe 0 fills line A
with one SLVERR beat, and a later read of A would answer OKAY. After 16 more
fills C has evicted A and reads it again, so its next pixel on A is clean,
while D still holds A with its error bit and gives ``pix_err`` and a zero
alpha. The *Loach-TMU interface* states this for the chip's integrators.

``make revd-pixels`` compares the pixels of D and C, in order and without
their cycles, on every locked bench run and on D's own cases. Two own cases
show the size of the cache (``make revd-own``). In the first, each pipe
reuses between 17 and 32 distinct lines over repeated passes, so D fetches
each line once while C fetches it again. The second touches more than 32
lines a pipe, which wraps D's victim pointer and evicts.

Cache
~~~~~

The tags, valid and error bits stay in flops. Bank b holds parity b of
every line at the 9-bit word address {slot[4:0], quad[3:0]}, so a footprint
still reads one texel per bank at any alignment, and the 32 lines of 256
bytes fill the four banks exactly.

=========================  ====================  =========  ===========
State of one pipe          Size                  Held in    After reset
=========================  ====================  =========  ===========
tags                       32 x (4 + 2T) bits    flops      any value
valid bits                 32                    flops      0
error bits                 32                    flops      0
replacement pointer        5 bits                flops      0
window low corners         N x 2 x 20 bits       flops      0
texel banks                4 x 512 x 32 bits     SRAM       unknown
=========================  ====================  =========  ===========

Replacement is round robin over the 32 slots. The miss and replay rules are
C's. A pipe requests one line at a time, lowest bank first, retags the slot
under the pointer at each request and repeats the lookup after each fill,
so a lookup is complete after at most four fills. It raises ``miss_valid``
only when no read waits between its tag stage and its bank output registers
(section Fills against held reads). A configuration packet invalidates
every line of its level.

A line's tag fields are written in the cycle after its request, from the
request registers and the fill slot, by one flop ``tag_write`` that holds
the write for a cycle. This takes the 32 line tag flops and their gates off
the miss path. No lookup can read the old fields in that cycle, because the
line is already invalid and no fill or configuration packet for it can
arrive before the write.

Tag stage
~~~~~~~~~

Each cycle four lookups compare their key {level, tile s, tile t}, 26 bits
at N = 6, against the 32 lines, and the hit vector is encoded to a 5-bit
slot that loads the bank address register. Against C this adds one OR level
to the encode and doubles the fanout of each key bit. The stage is planned
to fit one cycle, which keeps the hit latency at 17.

If it does not fit, the tag stage takes the spare cycle of section Pipeline
and the hit latency becomes 18, the bound. The model's depth and the cases'
expected latency then change in D's patch, and every lookup held in either
tag cycle compares again after each fill, so that a fill which evicts a
line that hit is never read as the new line. No other stage may be added.
The tag stage's timing, and so whether D takes the spare cycle, is given
under Measured figures of D once run R26 is recorded.

Read path
~~~~~~~~~

The 512 x 32 macro reads much more slowly than the 256 x 32. The tables of
this section and of Power of D are written by ``scripts/sram_budget.py``
from the kit's LEF and Liberty at the slow, fast and typical corners, the
standard-cell Liberty of the flow's platform, D's locked limits, the derate
of the partition's constraints and C's power tables. It fails on a missing
file, pin or table and on an operating point outside a table. The budget
is taken at a clock ramp of 0.1072 ns at ``A_CLK`` and 10 fF on each
``A_DOUT`` pin, the point at which the 256 x 32 gives the 5.19 ns of
section SRAM read, and the worse of the rising and falling reads is kept.

.. include:: revd/macros.rst

.. include:: revd/read_path.rst

With 5% OCV the access of 6.447 ns leaves 0.310 ns before the capture flop.
The setup of a scan flop at the macro's output ramp takes 0.325 ns, so the
path misses by 0.015 ns before any wire or clock skew. Two rules therefore
hold in D.

First, nothing stands between an ``A_DOUT`` pin and its capture flop but a
short wire, and C's test-mode gate on the read data is removed. The
test-mode mask and the skip of an unread bank both act on the enable of the
capture registers' clock gate, and the capture flops are reset to zero. In
test mode outside shift they keep their value and never load the idle
macro's unknown word (the *Loach-TMU design review*, RD-7). A texel of zero
weight keeps its previous value, which the weight removes exactly.

Second, each macro's ``A_CLK`` is clocked about 0.5 ns earlier than the
bank address register and the capture flops. Less 5% OCV on the skew, this
gives the read path 0.475 ns and leaves it +0.460 ns for the wire and the
rest of the clock skew. The skew is built by the clock tree and measured on
the routed database with propagated clocks, never assumed in the
constraints. No multicycle path is taken, because the banks read in every
cycle at full throughput. If the read path still lacks slack after
routing, the capture flops may also be clocked later, which the stage after
them pays.

.. include:: revd/inputs.rst

The paths into ``A_ADDR``, ``A_DIN`` and ``A_MEN`` pay the 0.5 ns. Even the
tightest, ``A_MEN``, still has 6.133 ns from its launching register's edge
to the pin at the slow corner. The same skew eases the hold at these pins.
At the slow corner ``A_ADDR`` needs 0.899 ns of path after its register's
edge with C's clock and 0.399 ns with the early one. At the fast corner the
skew is made of the same buffers, so it is taken as 0.5 ns times their
smallest fast-to-slow delay ratio, 0.206 ns, and the hold to cover at
``A_ADDR`` falls from 0.387 ns to 0.181 ns. Fewer hold cells are needed at
the SRAM inputs, though some remain. At the capture flops the skew spends
hold margin, but the fastest read at the fast corner (2.303 ns) leaves
1.959 ns over the flop's hold.

The macro's input hold grows with the ramp at its clock pin, up to 1.380 ns
at ``A_ADDR`` at the slow corner at the largest ramp of its table, so the
tree must keep the ramp at the banks' clock pins near the 0.1072 ns of the
budget. ``make sram-timing-piped`` reports each bank's clock against its
registers, the read path and the paths into its pins with propagated clocks
at the slow and fast corners after the clock tree, and ``make
sram-timing-piped-routed`` does the same on the routed database with its
extracted parasitics. The measured slacks are given under Measured figures
of D once run R26 is recorded.

Floorplan of D
~~~~~~~~~~~~~~

A 512 x 32 macro is 416.64 x 191.34 um with every pin on one 416.64 um
edge, so the four banks take 318,880 um2 against 197,954 um2 in C. C's
column of four banks with two capture channels would be
4 x 191.34 + 2 x 128.52 + 12.50 = 1,034.9 um tall, and a core of that
height that is near square would hold the cells at well under 56% (the
*Loach-TMU design review*, RD-3). D therefore places the banks in two rows
against the west edge.

======  =============  =========================  ============  ==========
Bank    Parity (u, v)  Place                      Orientation   Pins face
======  =============  =========================  ============  ==========
0       even, even     north edge, west           R0            south
1       odd, even      north edge, east of 0      R0            south
2       even, odd      south edge, west           MX            north
3       odd, odd       south edge, east of 2      MX            north
======  =============  =========================  ============  ==========

The banks of a row stand one 10 um halo apart with a halo east of the row,
which sets a core width of at least 853.28 um. The capture registers form a
band along each row of pins, and the lerp array fills the middle band
between them. The front end sits in that band at the east edge, which
carries every signal pin and faces the spine.

Utilization is the cell area over the core area less the SRAM area, not
less the halos as well, and must be at least 56% on the routed database
(the *Loach-TMU design review*, RD-6). The outline follows from the first
synthesized cell area as in section Partition outline. ``make
outline-piped`` adds the growth of the scan flops and the growth from the
scan netlist to the routed cells, spares included, that C measured (17%,
249,641 um2 over 213,460 um2). It divides the result by a target of 58%,
two points over the floor, adds the SRAM area, and takes a core near
1.05:1 that is no narrower than the bank rows and leaves two pin halos
between them. ``make floorplan-check-piped`` checks the bank rows, the
utilization and the aspect on the placed partition, and ``make
floorplan-check-piped-routed`` on the routed one, whose utilization binds.

The top keeps C's arrangement (section Top) of two columns of partitions
with the spine between them, the pins facing the spine, the fill bus
registered at the north end and at mid-spine, fragments on the west edge,
pixels on the east and AXI on the north. Its die is derived from D's
partition outline as in section Top die and spine. The outlines as routed
are given under Measured figures of D once run R26 is recorded, and both
are fixed at D's RTL freeze.

Scan of D
~~~~~~~~~

C's partition holds 1,840 flops in four chains of 460. D adds the tag,
valid and error bits of 16 lines (448 flops), a few pointer and address
bits and about 8 spare flops, about 2,300 flops in all. Four chains would
then be about 575 flops long, under 600 but with no room for a later
change, so a partition has five chains of about 460 flops (the *Loach-TMU
design review*, RD-5). The partition's scan ports are ``scan_in[4:0]`` and
``scan_out[4:0]``. The top keeps its eight chains, and its pins carry 28.
The shift simulation runs every chain of D.

Power of D
~~~~~~~~~~

The kit's typical Liberty gives the energy of a read and of a write as the
internal power of ``A_CLK`` with the macro enabled and reading or writing
alone (table The two macros). The estimate below scales each bank's
signed-off power in C by the ratio of the 512 x 32's energy to the
256 x 32's at that bank's read and write duties in C. This also scales the
bank's pin and switching power, which overstates it slightly. The tag unit
``u_tags`` is doubled with its lines. The unit counts four such partitions
and C's top, without the longer wires and larger tree of D's die.

.. include:: revd/power.rst

The partition comes to 9.906 mW before its larger clock tree, 0.094 mW
under its goal, and the unit to 46.849 mW. The levers that C left out are
therefore planned for D (the *Loach-TMU design review*, RD-4):

* Clock tree settings derived from each level's sink spread instead of the
  stock ones. C's leaf buffers of sizes 8 and 16 draw 0.530 mW in a
  partition.
* Power recovery by downsizing, keeping the 0.4 ns of setup slack of RC-4
  on every path that it changes and on the SRAM read path. C's
  combinational class draws 2.024 mW in a partition.
* The hold cells that the early macro clock removes. C's hold cells at
  ``A_ADDR`` and ``A_DIN`` draw 0.059 mW in a partition.
* A read skipped where a bank's word for the same level was the last one
  read, taken only if the measured repeat rate pays for its comparator.
  It is not estimated before that rate is measured.

Power as signed off is given under Measured figures of D once run R26 is
recorded.

Measured figures of D
~~~~~~~~~~~~~~~~~~~~~

Run R26 lays out and signs off D at both levels from the RTL of its freeze.
The tag stage fits one cycle, so the hit latency stays 17 (the bench's
figure on D) and D's cases expect C's latencies.

==========================================  ==================  ==================
Figure                                      ``tmu_pipe_d``      ``tmu_pipe_c``
==========================================  ==================  ==================
cells at synthesis                          13,874              11,766
cell area at synthesis                      229,888 um2         187,253 um2
flops at synthesis                          2,259               1,804
clock gates at synthesis                    58                  38
tag stage into the bank address register,   +4.178 ns           +4.363 ns
synthesized, ideal clocks, no wire
tag stage, placed, ideal clocks             +1.08 ns            \-
routed cells                                18,107              15,250
routed cell area                            306,596 um2         \-
utilization as routed                       57.74%              60.78%
scan chains                                 5 of 461 to 462     4 of 460
spare clusters, spare flops on a gate       49, 49              36, 36
==========================================  ==================  ==================

The banks' clocks are taken off the tree before it is built and attached
after it, each through a buffer on a net of the free-running tree and a
trim cell beside its pin, chosen for the lead nearest 0.5 ns
(``flow/tmu_pipe_d/sram_clock/attach.tcl``, which stops on a lead more than
0.1 ns off). ``make sram-timing-piped-routed`` gives, on the routed
database with extracted parasitics and propagated clocks:

=================================  ==================  ==================
Figure                             Slow corner         Fast corner
=================================  ==================  ==================
``A_CLK`` lead                     0.504 to 0.593 ns   0.213 to 0.282 ns
read path setup                    +0.321 to +0.477    \-
read path hold                     \-                  +1.948 to +2.016
``A_ADDR`` setup, hold             > +5.83, +0.414     > +6.49, +0.155
``A_DIN`` setup, hold              > +5.59, +0.336     > +6.45, +0.134
``A_MEN``, ``A_REN``, ``A_WEN``    > +2.64, > +1.07    > +5.38, > +0.39
=================================  ==================  ==================

Sign-off of ``tmu_pipe_d`` in run R26 gives SIGNOFF PASS with setup
+0.167 ns at the slow corner, hold +0.126 ns at the fast corner and
9.318 mW on the locked workload against the goal of 10.0 mW. The read path
of bank 3 keeps +0.321 ns, under the 0.4 ns that section Revision C keeps
on the read path of a macro clocked early (review row RC-4). Section
Closure of D gives the cause and the fix. The power tables of C and D by class,
unit and bank stand side by side below and in
``doc/power/loach_tmu_d.rst``, written by ``make revd-power-tables``.

.. include:: power/tmu_pipe_d.rst

The top on D's routed partitions:

==========================================  ==================  ==================
Figure                                      ``loach_tmu_d``     ``loach_tmu_c``
==========================================  ==================  ==================
die                                         2829.12 x 1886.22   2364.48 x 1576.26
                                            um                  um
cells at synthesis                          6,368               \-
routed cells, fill left out                 12,577              11,874
routed cell area                            254,510 um2         242,473 um2
spare clusters, spare flops on a gate       180, 180            121, 121
setup, slow corner (sign-off)               +0.632 ns           +0.480 ns
hold, fast corner (sign-off)                +0.069 ns           +0.074 ns
flat setup and hold over both modes         +0.167, +0.069 ns   +0.365, +0.074 ns
power, unit, locked workload                44.916 mW           41.207 mW
power, top's own cells                      7.644 mW            7.225 mW
==========================================  ==================  ==================

Both levels give SIGNOFF PASS in run R26, the unit at 44.916 mW against its
goal of 48.0 mW. The own checks pass on D's assembly: the shift simulation
through all 28 chains (323 to 462 flops), the reset simulation of the RTL,
synthesized and final netlists, the test-mode capture with the capture
flops kept, flat timing and the IR split (0.10% and 0.13% of the supply).

.. include:: power/loach_tmu_d.rst

RTL freeze of D
~~~~~~~~~~~~~~~

D's RTL is frozen at commit fac77c1, the commit of ``revd/01-cache.patch``
that run R26 lays out. The first full pass called for no further RTL
change: both levels give SIGNOFF PASS, every path meets timing at both
corners, flat as well, and the tag stage keeps its one cycle. The outlines as routed, which join the limits as goals:

=================  =====================  ======  ================================================
Level              Width x height         Aspect  Utilization
=================  =====================  ======  ================================================
``tmu_pipe_d``     954.24 x 907.20 um     1.052   57.74% of the core less the SRAM area, as routed
``loach_tmu_d``    2829.12 x 1886.22 um   1.500   spine 900.48 um, channels 49.14 um
=================  =====================  ======  ================================================

Closure of D
~~~~~~~~~~~~

Run R27 closes D for release 1.4 on the RTL of its freeze. The spares take
D's own tiles, every spare flop of both levels is brought within reach of
the free clock, every bank's read path keeps 0.4 ns, an own errors case
covers every bank place of the cache, and D's views join the hand-off.

=================================  ==========================  ==========================
Item                               Run R26                     Run R27
=================================  ==========================  ==========================
spare clusters, partition          49 at 105 um                44 on D's tiles
spare share, global placement      3.23%                       2.91% (528 of 18,175)
farthest logic cell from a         \-                          74.1 um
cluster
utilization, placed and routed     \-, 57.74%                  55.9%, 57.56%
partition spare flops in reach     27 of 49                    44 of 44, 23 on the free
                                                               clock
top spare flops in reach           60 of 180                   66 of 66, in 22 of 180
                                                               clusters
read path, slow corner             +0.321 to +0.477 ns         +0.494 to +0.563 ns
power, partition and unit          9.318, 44.916 mW            9.796, 46.768 mW
=================================  ==========================  ==========================

The R26 reach figures are those of the corrected measure (section Reach of
the spare flops' clock pins).

Spare tiles of D
................

The bank rows and their halos leave a band 436.96 um tall (235.12 to
672.08 um) across the whole core and, at each end, the strip of 86.3 um
east of the banks that the clearance leaves open. C's square tiles of
105 um give D 49 clusters, because five rows of tiles reach into the band
and nine into the strip (review row RD-11). D takes its own tiles from the
band instead (``flow/revd/spares.tcl``):

* eight columns across the core, each 118.08 um wide,
* five rows across the band, each 87.39 um tall, whose tiles are a
  half-diagonal of 73.45 um across,
* two rows across each end, each 115.67 um tall, where only the strip is
  open.

A cluster of 12 cells takes 172.4 um2, 0.032 points of utilization.
Worked out from run R26 before the choice, 44 clusters in place of 49 take
0.16 points off, which gives about 55.9% placed and 57.6% routed, and 528
spare cells of about 18,170 placed cells, 2.91%. The ends at the band's
row pitch would take three rows each, 46 clusters and 3.04%, over the
share. The floorplan check (``make floorplan-check-piped`` and
``floorplan-check-piped-routed``) holds the tiles to the flow's own edges,
the share to 2 to 3% of the cells at global placement and every logic cell
to 80 um of a cluster. It also holds the placed partition to the routed
floor of 56%, so that a short core shows before routing. D's placed 55.9%
falls under that early floor and is listed in
``revd/floorplan_misses.txt``. The routed 57.56% meets the specification.
After placement the resizer removes synthesis buffers, so ``place.def``
holds 16,877 cells and the spares are 3.13% of those, and the routed
partition holds 18,158 cells, of which the spares are 2.91%.

Spare flops' clocks in D
........................

A spare flop behind a quiet gate must lie within the spare reach of a
free-clock pin as section Reach of the spare flops' clock pins defines it.
In the partition the free clock has few sinks, because most registers sit
behind clock gates, so 22 of R26's 49 flops lay beyond reach. A spare flop
that the routed partition, with its bank clocks in place, finds farther
than 90 um from a free-clock pin therefore stays on the free clock and
becomes a sink of its tree. The 10 um below the reach allow for the
placement moving between runs. ``flow/tmu_pipe_d/spare_free_flops.txt``
lists those flops, written by ``scripts/spare_reach.py --free-list`` from
the routed partition, and ``make spare-free-list`` requires the list
written from the routed partition to equal the one that its layout read.
In run R27 it holds 23 of the 44 flops, the list is a fixed point, and all
44 flops lie in reach, the farthest at 74.55 um. The chosen pins arrive
-0.712 to +0.027 ns from the registers' median at the slow corner and
-0.296 to +0.010 ns at the fast one.

In the top the free clock drives only the spine's own registers and gates
besides the partitions' clock pins, which never count. A top cluster takes
three flops (``spare_<tag>_flop``, ``_flop2`` and ``_flop3``) if its site
lies within 75 um, Manhattan, of a clock pin of a top register on the free
clock after global placement, and none otherwise. The 75 um are the reach
less the half width of a cluster of three flops, about 25 um. Clock gates
do not count there, because the tree builder moves them by up to 500 um,
though a routed gate's pin counts toward the reach. The top's registers on
the free clock sit only in the middle of the spine, so in run R27 22 of
its 180 clusters qualify and the top holds 66 spare flops, against C's 121
(48 in reach) and R26's 180 (60 in reach). The other 158 clusters hold
gates and ties only. All 66 lie in reach, the farthest at 73.82 um, and
the chosen pins arrive -0.740 to +0.001 ns from the registers' median at
the slow corner and -0.304 to +0.018 ns at the fast one. Every spare flop
of both levels stays on a scan chain and is shifted by the own checks, and
every logic cell keeps a cluster within reach (74.1 um in the partition,
75.5 um in the top).

Read path of D as closed
........................

Bank 3 kept +0.321 ns in run R26. Its worst path ran through a buffer
(``rebuffer5394``, 0.122 ns) that timing repair had put on ``A_DOUT[30]``,
although nothing but wire may stand between a bank's output and its
capture flop. Bank 3's clock also led by only 0.504 ns, at the edge of the
attach step's tolerance. D's floorplan step therefore marks the 128 read
data nets so that repair leaves them alone
(``flow/tmu_pipe_d/macros.tcl``), and the banks' clocks lead by 0.6 ns
instead of 0.5 ns, within the same tolerance of 0.1 ns. The paths into
the macros' inputs pay the extra 0.1 ns from more than 5 ns of slack, and
hold at ``A_ADDR`` gains it. ``make sram-timing-piped-routed`` now fails
on a read path under 0.4 ns at the slow corner or through any cell, and it
fails on R26's partition at bank 3. On the routed partition of run R27,
with extracted parasitics and propagated clocks:

========  ==========  ===============  ====================================
Bank      Lead, slow  Read path, slow  Hold at the fast corner: A_ADDR,
                                       A_DIN, controls
========  ==========  ===============  ====================================
0         0.705 ns    +0.549 ns        +0.173, +0.128, +0.568 ns
1         0.631 ns    +0.529 ns        +0.152, +0.125, +0.562 ns
2         0.600 ns    +0.494 ns        +0.146, +0.141, +0.441 ns
3         0.671 ns    +0.563 ns        +0.145, +0.120, +0.482 ns
========  ==========  ===============  ====================================

Power of D as closed
....................

The 23 spare flops on the partition's free clock and the tree that reaches
them raise the partition from 9.318 to 9.796 mW, of which the clock
network takes 0.350 mW (1.411 to 1.761 mW) and the sequential cells
0.126 mW. The top's own cells draw 7.582 mW, and the unit draws
46.768 mW. Both stay under their goals of 10.0 and 48.0 mW, so none of the
levers of section Power of D was taken. The SRAM input delay cells are no
lever (review row RD-12). The power tables under Measured figures of D are
those of run R26.

Hand-off of D
.............

``make handoff-d`` writes D's views of both levels beside those of the
earlier designs (*Loach-TMU integration notes*, section Hand-off) and
checks the unit's timing models against the level, with ramps and with the
specification's driving cell. On R26's top the slow and typical models
missed the bound of 5 ps (6.5 and 6.3 ps) at the outputs' setup. The
``clk`` pin there drove 147 um of wire to the tree's root, a buffer of
size 16 placed 117 um from the pin. The model lumps that wire into the
pin's capacitance, so its driving cell reached the root 3.7 ps later at
the slow corner than the level's did. C's root stands 41 um from its pin,
which costs 1.8 ps. D's top therefore takes a buffer of size 16 beside the
``clk`` pin (``flow/loach_tmu_d/post_pdn.tcl``), and the tree starts at its
output. The models then lie within 2.3, 4.1 and 1.8 ps of the level at the
slow, typical and fast corners, with ramps and with the driving cell. The
buffer leaves the top at setup +0.849 ns and hold +0.039 ns (+0.851 and
+0.049 ns without it). Both D levels pass sign-off's DRC with the kit's
extra rules, the partition in 1,334 s and the top in 5,824 s (run R27).

Building derivative D
~~~~~~~~~~~~~~~~~~~~~

``make revd-copy`` copies the sources into ``build/revd/src`` and applies
the late change's patches, B1's, C's and then D's own, ``revd/*.patch`` in
name order. D's patches change the RTL, set the model to 32 slots and
regenerate the cases from it with enough leading fills in the DR-1 and
DR-6 cases to wrap the 32-slot pointer, and bind the bench's internal
checks to the 512 x 32 macro, sized for 32 lines and a 9-bit bank address.
No check is removed or relaxed. The locked files stay as they are.

The levels ``piped`` and ``topd`` (``make layout-piped``,
``abstract-piped`` and ``layout-topd``) synthesize the copy and lay it out
in ``build/tmu_pipe_d`` and ``build/loach_tmu_d``, with flow settings that
start from C's. ``make revd-tb`` runs the model's self-test, the case
generator's check and the locked bench on D's copy. ``make revd-cases``
checks that D's cases differ from C's only in the expected fill counts,
the leading fills of the DR-1 and DR-6 cases and, if the tag stage takes
the spare cycle, the latency that they expect, and ``make
revd-cases-test`` shows it failing on cases that differ elsewhere. ``make
revd-pixels`` and ``make revd-own`` run the comparisons of section
Function of D. ``tests/sram_budget/run.py`` runs ``scripts/sram_budget.py`` on
the kit's files and on copies with one fault each.
