Loach-TMU integration notes
===========================

Loach-TMU is delivered as one hard block, ``loach_tmu``, with a 1.5:1
outline of 2364.48 x 1576.26 um, derived from the partition outline of
827.04 x 752.22 um. The outline is fixed at RTL freeze. Fragments enter on
the west edge, pixels leave on the east edge, and the AXI4 read master is
on the north edge. The block has one clock, ``clk``, and one reset,
``rst_n``. Every port is listed in the *Loach-TMU interface*, section Top
level ports, and the formats and transfer rules are given there. The block
and its partition are handed off as the files listed under Hand-off, for
the frozen design, for the design after the late change and for its
150 MHz grade.

Interfaces and timing
---------------------

Every output of the block is driven by a flop, except ``frag_ready``, the
AND of two flops, and the constant AXI fields, so no output depends on an
input in the same cycle. Every input is captured by a flop behind at most
the logic of a two-entry skid buffer. All neighbours are synchronous to
``clk``. The outside delays below are the time that the neighbour may use,
before an input reaches the block's pin and after an output leaves it. They
count from the mean arrival of ``clk`` at the top's own registers, whose
delay after the edge at the ``clk`` pin is given for each corner under Clock
at the partition pins, so the chip's clock tree must allow for that
insertion delay. The minimum delay is 0 on every port. The block is timed
with a ``sg13g2_buf_2`` driving each input and 20 fF on each output.

===================  ==========  =================  ===============
Interface            Edge        Neighbour          Outside delay
===================  ==========  =================  ===============
``frag_*``           west        rasterizer         2.9 ns
``pix_*``            east        blender            3.3 ns
``m_axi_*``          north       memory fabric      4.0 ns
``scan_in``,         not fixed   tester             10 ns, in shift
``scan_out``
===================  ==========  =================  ===============

``clk`` runs at 137 MHz in function and at 25 MHz in scan shift. The block
takes one fragment beat per cycle while every fragment hits its cache, and
a miss stops the stream for the memory latency of one or more line fills.
The *Loach-TMU interface*, section Timing of a hit, gives the rate of each
kind of beat and the hit latency.

A configuration packet stops the stream while the pipes drain, for the
cycles that the *Loach-TMU interface*, section Where requests meet, gives,
and drops the cached lines of its level in every pipe. The *Loach-TMU
specification*, section Texture in memory, states when a level's texture in
memory may change. After a reset every base address and window corner is
zero, so the packets for every level in use must precede the first fragment.

Timing across the partitions
----------------------------

Each level is signed off on its own. The partition is timed alone against
the port budgets of the *Loach-TMU specification*, section Timing budgets,
and the top is timed with the partition's Liberty views in its place. Flat
timing of the top with the routed netlists of all four partitions is the
check of those budgets. It reads the netlists and the parasitics of each
corner that sign-off timed each level with, the partition's read for each
instance, and the constraints of both modes. The top's port delays count
from the mean clock arrival at the top's own registers, as in its own
sign-off, so the partitions' flops do not move them.

In run R13 the flat worst slack of every mode and corner equals that of
the level whose path limits it to within 1 ps, in setup and in hold. The
worst setup in ``shift`` is the reset from ``rst_n`` through a partition's
synchronizer bypass, which neither level times whole.

======  ======  ==========  ==========  ===========================================
Mode    Corner  Setup       Hold        Limiting paths
======  ======  ==========  ==========  ===========================================
func    slow    +0.366 ns   +0.231 ns   region stage of ``u_pipe0``, bank write data
func    fast    +2.182 ns   +0.054 ns   AXI handshake, bank address
shift   slow    +22.717 ns  +0.239 ns   ``rst_n`` into ``u_pipe1``, AXI read data
shift   fast    +27.177 ns  +0.062 ns   ``rst_n`` into ``u_pipe1``, AXI read data
======  ======  ==========  ==========  ===========================================

The hold margin of 54 ps at the fast corner is the partition's own, on a
bank address input of an SRAM. The top's tightest hold is ``m_axi_rdata``
into the north fill register, at 62 ps, the same flat and alone.

Paths that cross a partition boundary keep at least 0.198 ns of hold, from
a partition's pixel register into the collector at the fast corner (run
R13).

The partition's Liberty views are written from the flow's extraction of
the routed partition, which uses the technology LEF's via resistances as
sign-off's extraction does. Before run R13 it used a tenth of them, and the
views put the partition's clock tree 18 to 42 ps early, so the top's own
sign-off overstated hold at the partition inputs by up to 38 ps (run R11).
The views are written in ``func``, so they leave out the reset path of
``shift`` above.

Partition port budgets
----------------------

The partition's constraints split the period at each of its signal pins.
The top keeps 70% outside the pin, and the partition has the other 30% from
an input pin to its first register and from its last register to an output
pin. Both shares count from the mean clock arrival at the registers of
their own level. The split is derived in the *Loach-TMU specification*,
section Main sizes and margins. The partition's hand-off SDCs carry it as
follows, with a minimum delay of 0 on every pin.

=========  ========  ==========================  ====================
Mode       Period    Input and output delay      Bound on ``rst_n``
=========  ========  ==========================  ====================
``func``   7.299 ns  5.1093 ns                   2.1897 ns
``shift``  40 ns     28.0 ns                     12.0 ns
=========  ========  ==========================  ====================

Each level meets its own share in its own sign-off, but the split assumes
that the registers on both sides of a pin are clocked at the same time.
The flat check times every path across the boundary whole, through the
partition's netlist and with the clock arrival of each level as extracted,
so a pair of shares that did not fit the period together, or a skew
between the levels that the split left out, shows there as negative slack.
Its figures for the boundary paths are given above.

Clock at the partition pins
---------------------------

The top's clock tree drives the top's own registers and the four partition
``clk`` pins, and was built to allow for the insertion delay that the
partition's timing view gives. Each partition's own tree runs from its pin
to its registers. The table gives the clock in ``func`` as the top sees it,
measured by ``make handoff`` on the views of run R13. Times count from the
edge at the block's ``clk`` port, driven by the constraints' driving cell.
The arrival at the pins is derated early and late and uses sign-off's
extraction of the top. The partition's tree is the minimum and maximum
clock tree path of its Liberty view at the slew on the pin, and its
registers' mean is the middle of the window that these give. The top's
mean is sign-off's, over its own 2,409 registers.

======  ==================  =============  ==================  ================  ============  ==========
Corner  Arrival at pins     Slew at pins   Partition tree      Partition         Top           Difference
                                                               registers, mean   registers,
                                                                                 mean
======  ==================  =============  ==================  ================  ============  ==========
slow    0.801 to 0.934 ns   43 to 57 ps    0.838 to 0.985 ns   1.781 ns          1.879 ns      -0.098 ns
typ     0.498 to 0.600 ns   28 to 36 ps    0.532 to 0.644 ns   1.138 ns          1.194 ns      -0.056 ns
fast    0.322 to 0.406 ns   19 to 24 ps    0.362 to 0.444 ns   0.768 ns          0.803 ns      -0.035 ns
======  ==================  =============  ==================  ================  ============  ==========

The four pins are not clocked alike. ``u_pipe2`` and ``u_pipe3`` receive
the edge 25 to 46 ps before ``u_pipe0`` and ``u_pipe1``, and the partition
registers' means spread by 50 to 55 ps across the four instances at every
corner. On average the partitions' registers are clocked 98 ps ahead of
the top's own at the slow corner and 35 ps at the fast one. A path from the
top into a partition loses that much setup and gains it in hold, and a path
out of a partition the reverse. The top's sign-off sees this offset through
the partition's views, and the flat check through the partition's netlist,
so the boundary figures above include it. Within each level sign-off reads
a clock skew of 0.073 ns among the partition's registers and 0.076 ns among
the top's. ``clock_pins.txt`` in the hand-off gives each pin at each
corner.

Reset
-----

``rst_n`` is active low. It can be asserted at any time, with or without a
running clock, and is released inside the block through a two-flop
synchronizer at the top and a second one in each partition, so ``clk`` must
run for the block to leave reset. While any part of the block is in reset,
``frag_ready``, ``pix_valid``, ``m_axi_arvalid`` and ``m_axi_rready`` are
low. The rasterizer should wait for ``frag_ready`` rather than count cycles
after the release.

``rst_n`` is also the reset of the block's AXI interface. It must be
asserted to the interconnect's port for this block at the same time, and
the block has no partial reset. A reset loses every fragment and pixel in
flight. In test mode ``rst_n`` reaches the flops without the synchronizers
and is driven by the tester.

AXI interconnect
----------------

The block is an AXI4 master that only reads. The interconnect must drop
every read outstanding when ``rst_n`` is asserted, and keep
``m_axi_rvalid`` low while it is asserted.

The read ID is 2 bits wide and carries the number of the requesting pipe.
The block has at most four reads outstanding, one per ID. The beats of one
ID must return in order, and beats of different IDs may interleave in any
way. Every read is an INCR burst of 16 beats of 16 bytes (ARLEN 15,
ARSIZE 4) at a 40-bit address that is a multiple of 256, so no burst
crosses a 4 KB boundary. The block does not drive ARLOCK, ARCACHE, ARPROT,
ARQOS or ARREGION, and the interconnect must supply their defaults.

The block holds ``m_axi_rready`` high whenever it is out of reset, so the
interconnect needs no buffering for its R channel. A response other than
OKAY is not retried. It marks the line, and every pixel that reads the line
has its ``pix_err`` bit set.

Scan and test
-------------

The block has 24 scan chains with 9,609 scan flops in all, 16 chains
through the partitions and 8 through the top's own flops. They shift at
25 MHz with ``scan_en`` and ``test_mode`` high, and both must be held low in
function. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Bits 0 to
15 carry the partitions' chains, four for each instance from ``u_pipe0`` to
``u_pipe3``, so that bit 4n + c is chain c of instance n. The four
instances' chains are alike. Bits 16 to 23 carry the top's chains. The
longest chain loads in 450 shift cycles, 18 us.

The flops are stitched by location after the first global placement, so
the order inside a chain follows the layout, and the netlist holds it. The
table gives each chain's length and its ends as instance names of the
netlist, under the instance's name (``u_pipe0/`` and so on) for a
partition (run R13). The top's chains change whenever the top is placed
again, and a partition's only with its own placement. The own scan check
shifted through all 24 chains of the flat netlist in that run.

.. list-table::
   :header-rows: 1

   * - Bit
     - Flops
     - First flop
     - Last flop
   * - 4n
     - 450
     - ``cfg_lo_t_q[16]$_DFF_P_``
     - ``cfg_lo_s_q[16]$_DFF_P_``
   * - 4n + 1
     - 450
     - ``u_frag_skid.skid_data[43]$_DFF_P_``
     - ``u_frag_skid.skid_data[21]$_DFF_P_``
   * - 4n + 2
     - 450
     - ``u_frag_skid.skid_data[3]$_DFF_P_``
     - ``u_pix_skid.out_data[34]$_DFF_P_``
   * - 4n + 3
     - 450
     - ``u_pix_skid.out_data[16]$_DFF_P_``
     - ``u_pix_skid.skid_data[14]$_DFF_P_``
   * - 16
     - 301
     - ``u_fill_bus.north_q[121]$_DFF_P_``
     - ``u_distributor.gen_pipe[1].u_skid.out_valid$_DFFE_PP0P_``
   * - 17
     - 301
     - ``u_distributor.gen_pipe[1].u_skid.out_data[4]$_DFF_P_``
     - ``u_distributor.gen_pipe[1].u_skid.out_data[28]$_DFF_P_``
   * - 18
     - 301
     - ``u_distributor.gen_pipe[1].u_skid.out_data[17]$_DFF_P_``
     - ``u_collector.gen_pipe[1].u_skid.skid_data[9]$_DFF_P_``
   * - 19
     - 301
     - ``u_collector.gen_pipe[1].u_skid.skid_data[16]$_DFF_P_``
     - ``u_collector.gen_pipe[1].u_skid.skid_data[24]$_DFF_P_``
   * - 20
     - 301
     - ``u_egress.out_data[56]$_DFF_P_``
     - ``u_egress.out_data[62]$_DFF_P_``
   * - 21
     - 301
     - ``u_egress.out_data[14]$_DFF_P_``
     - ``u_egress.out_data[33]$_DFF_P_``
   * - 22
     - 301
     - ``u_egress.out_data[64]$_DFF_P_``
     - ``u_collector.gen_pipe[3].u_skid.skid_data[4]$_DFF_P_``
   * - 23
     - 302
     - ``u_collector.gen_pipe[3].u_skid.skid_data[22]$_DFF_P_``
     - ``u_collector.gen_pipe[3].u_skid.skid_data[21]$_DFF_P_``

In test mode the reset synchronizers
are bypassed and the 16 SRAMs are disabled, with their read data forced to
zero. The SRAMs' BIST ports are tied inactive, so their arrays are covered
by neither scan nor BIST in this block.

Power
-----

The block has one supply pair, VDD and VSS, at 1.20 V nominal. TopMetal2
straps run east to west across the whole die, and their ends on the west
and east edges are the feed points where the chip's core ring must join
them. The static IR limit of 3% per rail is measured from these points and
is shared out as 2.0% inside each partition and 1.0% in the top. The drop in
the chip's ring up to the feed points is not part of this budget. The block
uses every metal layer, TopMetal2 included, so no chip wire may cross its
outline.

=============  ==========  ==========  ============================================
Level          Pins        Layer       Shapes
=============  ==========  ==========  ============================================
``loach_tmu``  VDD, VSS    TopMetal2   15 straps of each net, 10 um wide, across
                                       the whole die at a pitch of 100 um, VSS
                                       centred 80.63 um above the south edge and
                                       VDD 15 um above each VSS strap
``tmu_pipe``   VDD, VSS    TopMetal1   stripes 4.92 um wide over the whole height
                                       of the partition at a pitch of 52.48 um,
                                       15 of VDD and 16 of VSS
=============  ==========  ==========  ============================================

Inside a partition the TopMetal1 stripes feed the Metal1 rails of the cells
and, through Metal5 stripes, the SRAMs' Metal4 supply pins. The top's
straps meet the partitions' stripes with vias wherever they cross, and feed
the top's own cells through TopMetal1 stripes in the spine and the
channels. The top routes its signals on Metal2 to Metal5 only, so the two
top metals carry the grid alone.

Each level's sign-off measures its own static drop, the partition's from
its supply pins and the top's from the feed points to the partition pins,
and ``make ir-split`` adds the two. In run R13 the worst sum is under
1 mV at 1.20 V.

======  ==============  ==========  ==========
Rail    Partition       Top         Sum
======  ==============  ==========  ==========
limit   2.00%           1.00%       3.00%
VDD     0.020%          0.061%      0.082%
VSS     0.022%          0.056%      0.078%
======  ==============  ==========  ==========

Late change
-----------

After the freeze the region test accepts a level only when the whole
bilinear footprint lies inside its window, as the *Loach-TMU
specification*, section Provision for the late change, describes. The
change touches only the comparisons of ``tmu_region`` inside the
partition. They are replaced in the routed partition database, which keeps
its outline, pins, clock tree and the placement of every other cell, so all
four instances change alike. The top keeps its own netlist, placement and
routing and takes the changed partition's views. The pins, timing budgets,
power and scan chains of this document hold for both designs.

The ECO replaced the 667 cells of the frozen comparisons with 1,086 cells
from the patched synthesis and added 82 in repair, moved no other cell, and
rerouted 2,585 nets (run R10). The changed partition is proved equivalent
to the patched synthesis and matches the patched RTL in sign-off, and its
LEF and the top's DEF are equal to the frozen ones.

==========================  ==========  ==========
Figure (run R14)            Frozen      Changed
==========================  ==========  ==========
partition setup, slow       +0.366 ns   +0.258 ns
partition hold, fast        +0.054 ns   +0.051 ns
top setup, slow             +0.755 ns   +0.755 ns
top hold, fast              +0.062 ns   +0.062 ns
flat setup, slow            +0.366 ns   +0.259 ns
flat hold, fast             +0.054 ns   +0.051 ns
partition utilization       57.67%      58.83%
==========================  ==========  ==========

The 150 MHz grade
-----------------

The 150 MHz grade is the design after the late change, synthesized and laid
out afresh with ``clk`` at 6.666 ns in ``func``. Its RTL, latency,
throughput, outside delays, scan shift at 25 MHz, supply pins and outline
are those of the released changed design. It is a drop-in for that design,
because the two LEF abstracts are equal, so a chip places either grade in
the same place and wires it the same way. The chip must take the grade's
own timing model, and allow for its power and for the insertion delay of
its clock, which differ as given below.

The equal abstract is held by two checks. ``make handoff`` runs the drop-in
check on the grade's abstract against the changed design's before the
abstract enters the hand-off. It compares the outline and origin, the pin
names, the direction and use of each pin, every port shape by layer and
rectangle on the database grid of 1 nm, and the obstructions, and fails on
any difference. VDD and VSS are compared like any other pin, since the
released top's floorplan scripts draw the straps of both grades. Sign-off's
frozen table of the grade's top starts from the routed DEF of the released
changed top and keeps its ports, pin shapes, pin order and outline. In run
R16 both found no difference. The abstracts have the same 449 pins with 537 shapes,
among them the 15 TopMetal2 straps of each supply net, and the same
obstructions over the whole outline on Metal1 to TopMetal2. The antenna
figures of 432 pins differ, since they describe the wires inside, and the
check does not compare them. A chip's antenna check must therefore read the
grade's own abstract.

The partition inside the grade keeps the partition outline, but its pins
may move. Its files in the hand-off belong to the grade's top alone.

==========================================  ===================  ===================
Figure                                      Released changed     150 MHz grade
                                            design (run R15)     (run R16)
==========================================  ===================  ===================
``clk`` period in ``func``                  7.299 ns (137 MHz)   6.666 ns (150 MHz)
top setup slack, slow corner                +0.755 ns            +0.485 ns
top hold slack, fast corner                 +0.062 ns            +0.080 ns
power on the workload, typical corner       50.84 mW             54.31 mW
==========================================  ===================  ===================

The power is sign-off's for the whole block with its four partitions, with
the workload run at each grade's own clock. The static drop on VDD, the sum
of both levels' shares from ``make ir-split``, is 0.090% in the grade (run
R16) against 0.082% under Power (run R13), within the same limit of 3%.

The grade's top tree brings the edge to the partition pins about 0.2 ns
earlier than the released one at the slow corner, and each partition's own
tree is longer. The mean arrival at the top's registers, from which the
outside delays count, is 0.128 ns earlier at the slow corner and 0.025 ns at
the fast one. The table is measured as under Clock at the partition pins.
The released figures are those of that section (run R13), and the grade's
come from ``clock_pins.txt`` of its hand-off (run R16).

======  ========  ==================  ==================  ============  ============
Corner  Design    Arrival at pins     Partition tree      Partition     Top
                                                          registers,    registers,
                                                          mean          mean
======  ========  ==================  ==================  ============  ============
slow    released  0.801 to 0.934 ns   0.838 to 0.985 ns   1.781 ns      1.879 ns
slow    grade     0.601 to 0.671 ns   0.946 to 1.108 ns   1.662 ns      1.751 ns
typ     released  0.498 to 0.600 ns   0.532 to 0.644 ns   1.138 ns      1.194 ns
typ     grade     0.386 to 0.447 ns   0.586 to 0.702 ns   1.058 ns      1.131 ns
fast    released  0.322 to 0.406 ns   0.362 to 0.444 ns   0.768 ns      0.803 ns
fast    grade     0.266 to 0.319 ns   0.377 to 0.474 ns   0.714 ns      0.778 ns
======  ========  ==================  ==================  ============  ============

In the grade the partition registers' means spread by 12 to 28 ps across
the four instances, against 50 to 55 ps in the released design. Sign-off
reads a clock skew of 0.158 ns among the grade's top registers and
0.103 ns among its partition's, against 0.076 ns and 0.073 ns in run R13.
The timing model carries the grade's insertion delay in its clock tree
paths, so a chip that times the block with it sees the earlier clock.

The grade's timing model is written and checked as described under The
block as a hard macro, and its differences from the level are as follows.

.. list-table::
   :header-rows: 1

   * - Difference of the model
     - Design
     - slow
     - typical
     - fast
     - bound
   * - largest, with ramps
     - released (R15)
     - 4.4 ps
     - 2.3 ps
     - 1.4 ps
     - 5 ps
   * -
     - grade (R16)
     - 4.2 ps
     - 2.8 ps
     - 1.5 ps
     - 5 ps
   * - largest at the outputs
     - released (R15)
     - 4.4 ps
     - 1.2 ps
     - 0.8 ps
     - 5 ps
   * -
     - grade (R16)
     - 1.4 ps
     - 1.2 ps
     - 0.9 ps
     - 5 ps
   * - ``frag_*`` inputs, setup with the driving cell
     - released (R15)
     - -38.2 ps
     - -33.8 ps
     - -29.6 ps
     - none
   * -
     - grade (R16)
     - -30.6 ps
     - -25.1 ps
     - -22.1 ps
     - none
   * - ``frag_*`` inputs, hold with the driving cell
     - released (R15)
     - +19.8 ps
     - +18.4 ps
     - +14.7 ps
     - none
   * -
     - grade (R16)
     - +9.4 ps
     - +8.3 ps
     - +6.7 ps
     - none

In the grade the model reads the most hold beyond the level's at the
``pix_*`` inputs, up to 16 ps (+16.2, +13.2 and +11.6 ps at the slow,
typical and fast corners), then at ``frag_*`` up to 9 ps and at
``scan_in`` up to 7 ps. The chip should keep that much hold margin at these
inputs beyond what the model shows. The level's own hold slack at the fast
corner is 0.162 ns at ``frag_*``, 0.336 ns at ``pix_*``, 0.080 ns at
``m_axi_*`` and 0.137 ns at ``scan_in``.

Flat timing of the grade's routed assembly in run R16 gives +0.138 ns of
setup in ``func`` at the slow corner and +0.012 ns of hold at the fast
corner. Both are the partition's own paths, from a bank's texel register
into the bilinear row register and from a tag address register into an
SRAM. Paths across the partition boundary keep at least 0.178 ns of hold,
from a partition's skid register to ``scan_out`` at the fast corner.

In run R16 every check of the grade's sign-off passed at both levels but
the run table's row, which the grade did not have yet. Run R17 rebuilt the
grade from a clean checkout to the same final layouts and gave SIGNOFF PASS
on ``tmu_pipe_150`` and ``loach_tmu_150``, with ``--release`` as well, and
the grade's top passed sign-off's DRC with the kit's extra rules.

Revision B
----------

Revision B0 is the design after the late change, laid out afresh with
clusters of spare cells at both levels, and revision B1 is B0 with one
functional change made only in metal and via layers (*Loach-TMU
specification*, section Revision B: spare cells and a metal-only change).
Their clock, modes, outside delays, latency, throughput, supply pins and
outline are those of the released changed design. Both are drop-ins for it.
The drop-in check of ``make handoff`` finds each unit abstract equal to the
released changed design's in outline, origin, 449 pins with 537 shapes,
directions, uses and obstructions, and sign-off's frozen table holds B0's
top to the released changed top's ports, pin shapes, pin order and outline
(runs R18 and R21). B1's top is B0's top as routed, with B1's partition
inside.

In B1 a pixel whose error bit is set leaves the unit with its alpha byte,
``pix_data[31:24]``, at zero. R, G, B, ``pix_err`` and every other output
behave as in the released changed design (*Loach-TMU interface*, section
Pixel beat). A blender that reads alpha therefore shows nothing of a
failed read, whichever revision it is given.

The chip must take each revision's own timing model, parasitics and power,
which differ from the released design's as below. B0 and B1 differ from
each other only inside the partition, by 11 rewired spare cells and the
wiring of 26 nets, and their figures at the chip's boundary are equal.

==========================================  ===================  ===================  ===================
Figure                                      Released changed     Revision B0          Revision B1
                                            design (run R15)     (run R21)            (run R21)
==========================================  ===================  ===================  ===================
top setup slack, slow corner                +0.755 ns            +0.927 ns            +0.927 ns
top hold slack, fast corner                 +0.062 ns            +0.047 ns            +0.047 ns
power on the workload, typical corner       50.84 mW             53.70 mW             53.72 mW
static drop, VDD, both levels               0.082%               0.093%               0.093%
==========================================  ===================  ===================  ===================

B0's top has a buffer at the pin of every signal port but ``clk``
(*Loach-TMU specification*, section Port buffers of B0's top): a
``sg13g2_buf_2`` behind each input pin and a ``sg13g2_buf_4`` ahead of each
output pin, each within 60.3 um of its pin, so that a pin sees one buffer
and a few microns of wire. The released designs and the grade keep the
stock flow's port buffers, which lie up to 1,447 um from their pins in the
released changed top (run R21). An input of B0 or B1 therefore loads the
chip's driver with one ``sg13g2_buf_2`` input, and an output's slope is
that of a ``sg13g2_buf_4``.

B0's top tree brings the edge to the partition pins at 0.796 to 0.904 ns at
the slow corner, against 0.801 to 0.934 ns in the released design, and the
mean arrival at the top's registers, from which the outside delays count,
is 1.996 ns against 1.879 ns (``clock_pins.txt``, run R21). The skew that
sign-off reads is 0.123 ns among the top's registers and 0.169 ns among
the partition's. At the fast corner the top's registers' mean is 0.834 ns
against 0.803 ns.

The timing models of B0 and B1 are written and checked as under The block
as a hard macro, and are equal to each other. Their check binds the inputs
with the specification's driving cell as well as with ramps, because the
ports are buffered at their pins. The largest difference from the level
over all port groups is 4.1 ps at the slow corner, 4.0 ps at the typical
and 2.1 ps at the fast one, the same with ramps and with the driving cell
(run R21). The largest input difference with the driving cell is 1.1 ps,
against 38.2 ps in the released changed design, so the chip needs no hold
margin beyond the model's at these inputs. The table gives each port
group's difference with the driving cell in ps, model less level, for the
released changed design and for B0; B1's equal B0's to 0.1 ps.

=========================  ===============  ===============  ===============
Ports, with the driving    Slow, changed /  Typical,         Fast, changed /
cell                       B0               changed / B0     B0
=========================  ===============  ===============  ===============
``frag_*`` inputs setup    -38.2 / -0.2     -33.8 / -0.0     -29.6 / -0.1
``frag_*`` inputs hold     +19.8 / -0.5     +18.4 / -1.1     +14.7 / -0.8
``frag_*`` outputs setup   -1.9 / -2.5      -0.9 / -2.8      +0.3 / -1.8
``frag_*`` outputs hold    +1.2 / +1.1      +0.7 / +0.2      +0.3 / +1.0
``pix_*`` inputs setup     -7.4 / +0.9      -6.7 / +0.0      -5.2 / +0.9
``pix_*`` inputs hold      +6.7 / -0.8      +5.6 / -0.2      +4.7 / +0.0
``pix_*`` outputs setup    -2.2 / -4.1      -1.1 / -4.0      -0.8 / -1.3
``pix_*`` outputs hold     +0.5 / +0.4      +0.0 / +0.2      -0.2 / +0.2
``m_axi_*`` inputs setup   +0.6 / -0.1      -0.1 / +0.3      -0.7 / +0.6
``m_axi_*`` inputs hold    -2.3 / -0.9      -1.2 / -1.1      -0.5 / -0.9
``m_axi_*`` outputs setup  -4.4 / -2.7      -1.2 / -2.4      -0.8 / +0.0
``m_axi_*`` outputs hold   +1.4 / +1.0      +0.9 / +0.8      +0.2 / +0.5
``scan_*`` inputs setup    -5.0 / -1.0      -4.1 / -0.2      -3.5 / +0.3
``scan_*`` inputs hold     +12.0 / -0.7     +11.2 / -1.0     +9.1 / -1.0
``scan_*`` outputs setup   -1.6 / -1.7      -0.8 / -1.5      -0.8 / -2.1
``scan_*`` outputs hold    +0.8 / +0.5      +0.2 / +0.7      +0.5 / +0.4
=========================  ===============  ===============  ===============


Each revision's hand-off adds a list of the spare cells of each level,
``NAME.spares.txt``, written from the routed DEF by
``scripts/spare_list.py``. It gives each unused spare with its cell, place
and orientation, and each used one with the net that it drives. A gate
counts as used when an output drives a net, the flop when its D has left
its cluster's low tie, and a tie when its net reaches more than its own
cluster's spares. B0 leaves all 432 spares of the partition and all 1,452
of the top unused. B1 uses 11 in the partition (six MUX2, two AND2, two
inverters and one buffer) and leaves 421 there and all of the top's. A
later metal-only change can take the unused ones, which the floorplan check
shows to lie within 78.8 um of every logic cell. B1's hand-off also holds
its mask list, ``NAME.masks.txt``, from ``make mask-list``: against B0,
only Metal1 to Metal4 and Via1 to Via3 differ, all inside the partition
cell, so B1 needs new masks for those seven layers alone.

Revision C
----------

Revision C has B1's function at lower power (*Loach-TMU specification*,
section Revision C: power recovery). It is laid out afresh at both levels
with B0's spare clusters and port buffers, and its clock, modes, outside
delays, latency, throughput, supply pins and outline are those of the
released changed design. Sign-off's frozen table holds its top to the
released changed top's ports, pin shapes, pin order and outline, and the
drop-in check of ``make handoff-c`` compares its abstract with the released
one. At the ports C behaves as B1 in every cycle of every locked bench run.

==========================================  ===================  ===================
Figure                                      Revision B1          Revision C
                                            (run R21)            (run R24)
==========================================  ===================  ===================
top setup slack, slow corner                +0.927 ns            +0.480 ns
top hold slack, fast corner                 +0.047 ns            +0.074 ns
power on the workload, typical corner       53.72 mW             41.21 mW
partition power, typical corner             11.20 mW             8.50 mW
static drop, VDD, both levels               0.093%               0.078%
==========================================  ===================  ===================

The chip must take C's own timing model, parasitics and power. Each spare
flop of C is clocked from a functional gate that the workload seldom opens
rather than from the free clock, so a later metal change that uses a spare
flop must also move its clock pin to a free-clock leaf within reach. The
hand-off's spare lists name each spare cell with its place, as for B0.

The clock pins of 4 of C's 36 spare flops in the partition and of 60 of
its 121 in the top lie beyond the spare reach of 100 um from the free
clock (run R26), so such a change on those flops needs a longer clock wire.

Hand-off
--------

The block is handed off as the files below, once for the frozen design,
once for the design after the late change, once for the 150 MHz grade,
once for each of revisions B0, B1 and C and once for derivative D.
``make handoff`` writes them under ``build/handoff/``, the frozen design in
``frozen/`` and the changed design in ``eco/``, both from run R14, the
grade in ``grade/`` from run R16, revisions B0 and B1 in ``b0/`` and
``b1/`` from runs R18, R19 and R21, revision C in ``c/`` from run R24 and
derivative D in ``d/`` from run R27, through the targets
``handoff-frozen``, ``handoff-eco``, ``handoff-grade``, ``handoff-b0``,
``handoff-b1``, ``handoff-c`` and ``handoff-d``. Each target builds a missing view
of the layout through the flow's own rules. Sign-off's netlists and
parasitics and the flat timing report are taken as they stand, because
only a whole sign-off run or the own checks make them, and the target fails
if one of them is missing or older than the layout that it describes.
``MANIFEST.txt`` lists each file of the finished designs with its size in
bytes and its SHA-256. None of these files is kept in the repository.

In the table NAME is ``tmu_pipe`` or ``loach_tmu``, MODE is ``func`` or
``shift``, and CORNER is ``slow`` (1.08 V, 125 C), ``typ`` (1.20 V, 25 C)
or ``fast`` (1.32 V, -40 C). Each level's files are in a folder of its own
name.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - ``NAME.def``
     - the routed level, with its filler cells
     - the flow's final stage
   * - ``NAME.odb``
     - the routed level as the layout tool's database, which only that tool
       reads
     - the flow's final stage
   * - ``NAME.gds``
     - the layout with the SRAMs merged, and in the top's the four
       partitions, with the pin shapes also on the drawing datatype
     - the flow's GDS merge
   * - ``NAME.v``
     - the routed netlist without filler cells, with the antenna diodes
     - sign-off, from the DEF
   * - ``NAME.pg.v``
     - the same netlist with the supply connections
     - sign-off, from the DEF
   * - ``NAME_CORNER.spef``
     - the parasitics of the corner
     - sign-off's extraction
   * - ``NAME.MODE.CORNER.sdc``
     - the level's constraints as sign-off reads them, standing alone
     - ``make handoff``
   * - ``tmu_pipe/tmu_pipe.lef``
     - the partition's abstract, with its pins, obstructions on Metal1 to
       TopMetal1 and supply pins on TopMetal1
     - ``abstract-pipe``, in the slow corner's session
   * - ``tmu_pipe/tmu_pipe_CORNER.lib``
     - the partition's timing view, written in a session of that corner
       alone from the flow's extraction
     - ``abstract-pipe``
   * - ``loach_tmu/loach_tmu.lef``
     - the block's abstract for the chip: its outline, every pin as routed,
       supply pins on TopMetal2 and obstructions on Metal1 to TopMetal2
     - ``make handoff``, from the routed top's database, and in the grade
       only after the drop-in check
   * - ``loach_tmu/loach_tmu_CORNER.lib``
     - the block's timing model in ``func``, written in a session of that
       corner alone
     - ``make handoff``
   * - ``NAME.spares.txt``
     - revisions B0 and B1: the level's spare cells, unused ones with cell,
       place and orientation, used ones with the net they drive
     - ``make handoff``
   * - ``NAME.masks.txt``
     - revision B1: the layers that differ from B0's merged GDS, by layer
       and cell
     - ``make mask-list``
   * - ``unit_views.txt``
     - the checks of the block's abstract and timing models, and in the
       grade and revision B the drop-in check
     - ``make handoff``
   * - ``sdc_readback.txt``
     - the read-back of each SDC and the register that its port delays count
       from
     - ``make handoff``
   * - ``clock_pins.txt``
     - the clock at each partition pin and corner
     - ``make handoff``
   * - ``flat_timing/flat_timing.txt``
     - the summary of the flat timing check
     - the own flat timing check
   * - ``flat_timing/MODE.CORNER.log``
     - the report of each flat session, at the slow and fast corners
     - the own flat timing check
   * - ``MANIFEST.txt``, beside the designs' folders
     - the path, size and SHA-256 of each file of the finished designs
     - ``make handoff``

The netlists and parasitics are sign-off's, because its timing and the flat
check read them. Sign-off writes the netlist from the final DEF and
extracts each corner from the same layout with the kit's rules and the
technology LEF's via resistances. The flow's own netlist leaves out the
antenna diodes that the parasitics name, and the flow's own extraction, from
which the partition's timing views are written, is not handed off.

The SDCs are the level's constraints, ``constraints/NAME.MODE.sdc`` and
in the grade ``constraints/NAME_150.MODE.sdc``, as sign-off's timer reads
them. Each is written from a session of one level,
mode and corner with the hand-off's own netlist, libraries and parasitics,
propagated clocks and ``SIGNOFF_MODE`` set, so that ``scan_en`` is held as
in sign-off. The constraints take each port delay from the register nearest
the mean clock arrival, which differs between corners, so each mode has an
SDC for each corner. The written file names that register with
``-reference_pin``, sources no other file, and gives times in ns and loads
in pF, the libraries' units. OpenROAD writes it, because in the layout tool
the constraints' helper takes another branch, which was seen to choose
another register than sign-off at the slow corner of the partition. Each SDC is then read
back in a fresh session of the layout tool on the netlist and libraries
alone. It must read with no warning, so that every object that it names
exists, and it must be written again line for line the same before it
enters the hand-off. The partition's SDCs carry the port budgets given
under Partition port budgets.

In run R13 the 12 SDCs of the frozen design read back cleanly. Each one's
register is the one that sign-off chose for the same level, mode and
corner, and each equals the constraints that sign-off's timing session
wrote out but for the unit of the loads. ``make handoff-frozen`` took 50 s
and wrote 39 files of 329 MB in all. In run R14 ``make handoff`` built both
halves from a clean checkout after ``make signoff``, 78 files of 654 MB in
1 min 41 s, and every SDC of both designs read back cleanly. Run R15 added
the block's own views and their checks, 88 files of 663 MB in 152 s. In
run R16 ``make handoff-grade`` wrote the grade's 44 files of 338 MB in 72 s.
Its 12 SDCs read back cleanly, its abstract passed both its own check and
the drop-in check, and its timing model was within 5 ps of the level at
every corner. In run R17 ``make handoff`` built all three designs from a clean
checkout after ``make signoff``, 132 files of 1,001 MB in 3 min 43 s, with
the same results. In run R20 ``make -k handoff`` built all five designs from a
clean checkout after ``make signoff``, 223 files of 1.6 GB in 392 s. The
frozen, changed and grade designs came out with the same results and are
the 132 files of ``MANIFEST.txt``. B0 and B1 wrote every file but the
slow-corner timing model and ``unit_views.txt``, with their SDCs read back
cleanly and their abstracts passing the LEF and drop-in checks. In run R22,
after B0's top was laid out again with its port buffers, ``make -k
handoff`` built all five designs from a clean checkout after ``make
signoff`` and exited 0, 226 files of 1,665 MB in 301 s, every view of B0
and B1 included. In run R25 ``make -k handoff`` built all six designs from a clean
checkout after ``make signoff`` and exited 0, 272 files of 2,006.6 MB in
421 s, with C's timing models within 3.4 ps of the level.

The block as a hard macro
-------------------------

A chip places ``loach_tmu`` from its LEF abstract and times it with its
Liberty model. Both are written by ``make handoff`` for each design and
checked against the level before they enter the hand-off.

The abstract is written from the routed top's database. It holds the
outline of 2364.48 x 1576.26 um, the 447 signal, clock and scan pins on the
layers and at the places that the routed top gives them, and VDD and VSS
as the 15 TopMetal2 straps of each net given under Power. Every metal from
Metal1 to TopMetal2 carries an obstruction over the whole outline, since
the top or a partition uses each of them inside it. A chip router can
therefore reach the pins at the edges and nothing else. The check reads the
abstract against the top's DEF and fails on any difference in the outline,
in the pin names or in a pin shape's layer and place, on the database grid
of 1 nm, and on a metal used inside the outline without an obstruction.

The timing model is written for the slow, typical and fast corners from
the hand-off's netlist, parasitics and ``func`` SDC of the top, with the
partition's timing views in place of the four instances, one corner a
session. The SDC goes in without its driving cells, which would otherwise
be counted into every arc. The model carries setup and hold at every input,
clock to output at every output, the insertion delay of ``clk`` as its
minimum and maximum clock tree paths, the minimum period and pulse width,
the capacitance of every pin and, as its area, the outline. Its setup and
hold arcs include the constraints' derates of 0.95 and 1.05, and its
clock-to-output arcs are nominal, so the chip's own derates apply to them
as to any cell.

The model leaves out the following.

* ``shift``. Scan shift is timed by the tester's own constraints, and the
  model describes function only.
* The arcs of ``rst_n``. The reset is asserted asynchronously and released
  through the block's synchronizers, and the block's constraints bound its
  path to one period with no hold check. The model's writer turns that
  bound into a setup check of an ordinary input, so the arc is removed and
  the pin keeps only its capacitance. The chip must give ``rst_n`` the same
  bound.
* ``scan_en`` and ``test_mode``, which the constraints hold low in
  ``func``, have no arcs.
* The 21 constant outputs (``m_axi_arlen``, ``m_axi_arsize``,
  ``m_axi_arburst`` and bits 7 to 0 of ``m_axi_araddr``) have no arcs,
  because no path reaches them.

The check times a wrapper that holds only the model, with the port budgets
of the *Loach-TMU specification*, section Timing budgets, and compares each
port group's worst setup and hold slack with the level's own, in the same
timer as sign-off and on sign-off's netlist and parasitics. The budgets
count from the mean clock arrival at the top's registers (see Clock at the
partition pins), which the wrapper adds to its port delays, derated late
for setup and early for hold as the timer derates the clock. The level's
own worst output slacks must equal sign-off's. The model is compared twice:
with the driving cell of the budgets at each input, as sign-off times the
level, and with each input driven instead by a ramp of the slew that the
driving cell gives at the level's pin. The writer is held to 5 ps in every
group with the ramps, and at the outputs in both cases. That is the error
of the table lookups that the writer leaves. The inputs with the driving
cell are reported without a bound, because there the model lumps the wire
behind each pin into the pin's capacitance, which the driving cell sees
whole, where in the level it sees the wire's resistance too.

In run R15 the abstract of each design equalled the top's DEF, and the
model's differences from the level were as follows.

.. list-table::
   :header-rows: 1

   * - Difference of the model
     - slow
     - typical
     - fast
     - bound
   * - largest, with ramps
     - 4.4 ps
     - 2.3 ps
     - 1.4 ps
     - 5 ps
   * - largest at the outputs
     - 4.4 ps
     - 1.2 ps
     - 0.8 ps
     - 5 ps
   * - ``frag_*`` inputs, setup with the driving cell
     - -38.2 ps
     - -33.8 ps
     - -29.6 ps
     - none
   * - ``frag_*`` inputs, hold with the driving cell
     - +19.8 ps
     - +18.4 ps
     - +14.7 ps
     - none

With the specification's driving cell the model reads up to 38 ps less
setup and up to 20 ps more hold at the ``frag_*`` inputs than the level,
whose west pins have the longest wires to their first cells (0.22 pF on
``frag_valid``), and up to 12 ps more hold at ``scan_in``. The chip should
keep that much hold margin at these inputs beyond what the model shows.
The level's own hold slack at the fast corner is 0.195 ns at ``frag_*``
and 0.117 ns at ``scan_in``.

The changed design gives the same differences to 0.1 ps. Only its scan
ports' setup slack moves, by up to 2 ps, with the partition's views.
Revisions B0 and B1, whose ports are buffered at their pins, are held to
5 ps with the driving cell as well (see Revision B).

Not checked
-----------

* The block's timing model covers ``func`` only. The inputs of the
  released designs and of the grade are held to the level only when driven
  by ramps, as described under The block as a hard macro; those of B0 and
  B1 with the driving cell too.
* The SDCs are judged by their read-back and against the constraints that
  sign-off wrote, and the block is not timed again with them here.
* The partition registers' mean in Clock at the partition pins is the middle
  of the window that the partition's view gives, not a mean over its
  registers. Only the flat check times those registers one by one, and it
  runs the slow and fast corners, not the typical one.
* Only the first and last flop of each scan chain are listed. The own scan
  check shifted through every chain but does not judge test coverage, and
  no ATPG has been run.
* Of the supply grids, sign-off checks the connections and the static
  drop. Dynamic drop and current density are not checked.
* The block's GDS holds no metal fill, and no density rule has been run.
  The DRC with the kit's extra rules is run by ``make drc-extra``, outside
  ``make signoff``: on each top, with its partitions as black boxes, and on
  each partition through its own configuration without ``--release``
  (run R23).
* The copied files are compared with their sources only by the manifest's
  checksums at the time of copying. The layout tool's databases are not
  opened again.
* The drop-in check compares the abstracts of the grade and of revision B
  with the released one and not the layouts behind them. Their antenna figures are not compared, and
  nor are the two grades' GDS, netlists or timing models.
* The timing model's minimum period of ``clk`` is shorter than the
  partition view's own (6.135 ns against 6.623 ns at the slow corner in the
  grade, run R16), so it does not bound the block's clock. Each design is
  signed off at its own period only.
* The spare list takes the output pins of the twelve spare cells from a
  table of their masters and is checked only on its own bad inputs and on
  B0's and B1's layouts.

Derivative D
------------

Derivative D is revision C with 32 cache lines a pipe on four 512 x 32
banks (*Loach-TMU specification*, section Derivative D: a 32-line cache on
512 x 32 banks). It is not a drop-in for the released top. Its clock,
modes, outside delays, hit latency of 17 cycles and throughput of two
pixels a cycle are C's. ``make handoff-d`` writes its files under
``build/handoff/d/``, the same files as for revision C (section Hand-off),
from run R27. The hand-off's sessions read the kit's views of
``RM_IHPSG13_1P_512x32_c2_bm_bist``, D's bank macro. The block's abstract is
checked against D's own DEF, and no drop-in check is run. A chip that
takes D in place of C must allow for these differences:

=============================  ==========================  ==========================
Item                           Revision C                  Derivative D
=============================  ==========================  ==========================
block outline                  2364.48 x 1576.26 um        2829.12 x 1886.22 um
partition outline              827.04 x 752.22 um          954.24 x 907.20 um
pins of the abstract           449                         457
scan ports of the block        ``scan_in[23:0]``,          ``scan_in[27:0]``,
                               ``scan_out[23:0]``          ``scan_out[27:0]``
chains of a partition          4                           5, ``scan_in[4:0]`` and
                                                           ``scan_out[4:0]``
buffer at the ``clk`` pin      none                        one of size 16, ahead of
                                                           the tree
spare flops in the top         121, one a cluster          66, three in each of the
                                                           22 clusters near the top's
                                                           registers
=============================  ==========================  ==========================

Bit 5p + c of ``scan_in`` and ``scan_out`` carries chain c of
``u_pipe<p>``, and bits 20 to 27 carry the top's own flops. A partition's
chains hold 460 or 461 flops and the top's 309 to 310, 11,687 scan flops
in all, so the longest chain loads in 461 shift cycles, 18.4 us at 25 MHz.
The outside delays count from the mean clock arrival at the top's
registers, 2.139 ns at the slow corner, 1.349 ns at the typical and
0.899 ns at the fast one, and the chip's clock tree must allow for it. The
partitions' registers are clocked 0.412 ns ahead of the top's at the slow
corner and 0.182 ns at the fast one, as ``clock_pins.txt`` gives. D's
timing models lie within 2.3, 4.1 and 1.8 ps of the level at the slow,
typical and fast corners, with ramps and with the specification's driving
cell. Both levels pass sign-off's DRC with the kit's extra rules.

A line of D keeps its error bit until it is replaced. D gives C's pixels
only where the memory answers every read of a line the same way. With a
memory whose answer changes, D can report an error on a pixel that C,
having fetched the line again, reports clean, and a chip that retries an
erroneous read must invalidate the line's level by a configuration packet
to make D fetch it again.

Every spare flop of D lies within the spare reach of 100 um of a clock pin
of the level's own registers or clock gates on the free clock (*Loach-TMU
specification*, section Closure of D). A metal change that uses one moves
its clock pin onto that net. In the partition 23 of the 44 spare flops
already sit on the free clock. Most chosen pins in the partition are clock
gates' inputs, which arrive up to 0.7 ns ahead of the registers, so a
change that takes one must allow for that early clock at the new flop.
