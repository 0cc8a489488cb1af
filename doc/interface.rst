Loach-TMU interface
===================

Loach-TMU has one clock, ``clk``, and one reset, ``rst_n``. Every transfer
port follows the AXI valid and ready rules: a beat moves on a rising edge of
``clk`` at which both valid and ready are high, valid never waits for ready,
and the payload holds while valid is high and ready is low. ``frag_ready``
does not wait for ``frag_valid``.

``N`` below is ``CLIP_LEVELS`` from ``tmu_pkg`` and ``T`` is ``TILE_BITS``,
the larger of 7 and 17 - N. The released design has the values that the
specification states.

Top level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - clock, 137 MHz in function, 25 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously and released through the
       top's two-flop synchronizer; also the AXI interface reset
   * - ``frag_valid``, ``frag_ready``
     - in, out
     - 1, 1
     - fragment beat handshake
   * - ``frag_data``
     - in
     - 128
     - two fragments, lane 0 in bits 63:0, or a configuration packet
   * - ``frag_keep``
     - in
     - 2
     - bit i set when lane i holds a fragment
   * - ``frag_cfg``
     - in
     - 1
     - the beat is a configuration packet
   * - ``pix_valid``, ``pix_ready``
     - out, in
     - 1, 1
     - pixel beat handshake
   * - ``pix_data``
     - out
     - 64
     - two RGBA8 pixels, lane 0 in bits 31:0
   * - ``pix_keep``
     - out
     - 2
     - the keep of the fragment beat that this beat answers
   * - ``pix_err``
     - out
     - 2
     - bit i set when lane i's pixel read a line filled with an error
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1, 1
     - AXI4 read address handshake
   * - ``m_axi_araddr``
     - out
     - 40
     - line address, a multiple of 256
   * - ``m_axi_arid``
     - out
     - 2
     - number of the requesting pipe
   * - ``m_axi_arlen``, ``m_axi_arsize``, ``m_axi_arburst``
     - out
     - 8, 3, 2
     - always 15, 4 and INCR (01): 16 beats of 16 bytes
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1, 1
     - AXI4 read data handshake; ``m_axi_rready`` is high whenever the unit is
       out of reset
   * - ``m_axi_rdata``
     - in
     - 128
     - one quad of four texels
   * - ``m_axi_rid``, ``m_axi_rresp``, ``m_axi_rlast``
     - in
     - 2, 2, 1
     - pipe number, response, last beat of the burst
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode, both low in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     - scan chains; bits 4p+3 to 4p belong to ``u_pipe<p>``, bits 23 to 16
       to the top's own flops

The AXI4 read master drives no write channel and none of ARLOCK, ARCACHE,
ARPROT, ARQOS or ARREGION, so the interconnect takes their defaults.

Fragment beat
-------------

A beat with ``frag_cfg`` low carries up to two fragments. Lane 0 comes
first in the stream. A fragment is 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 27:0
     - s
     - unsigned 20.8, in texels of level 0
   * - 55:28
     - t
     - unsigned 20.8, in texels of level 0
   * - 63:56
     - lod
     - unsigned 4.4

Each fragment with its keep bit set is answered by exactly one pixel, in
the lane of the same number of exactly one output beat. A beat with keep 00
is consumed and answered by no beat. Fragments are numbered in stream order
from 0 after reset, lane 0 before lane 1, counting only lanes whose keep bit
is set.

Configuration packet
--------------------

A beat with ``frag_cfg`` high carries no fragment, ignores ``frag_keep`` and
is answered by no beat.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - level L
   * - 23:4
     - centre s of the window, in texels of level L
   * - 43:24
     - centre t of the window, in texels of level L
   * - 75:44
     - base address bits 39:8 of level L
   * - 127:76
     - ignored

The packet takes effect between the fragments before it and those after it.
Every fragment before it is sampled with the old table and every fragment
after it with the new one. The window's centre is ignored for a pyramid
level (L of N or more).

Pixel beat
----------

One output beat answers one fragment beat with keep other than 00, in
stream order, with the same ``pix_keep``. A lane whose keep bit is clear has
zero data and a zero error bit. A pixel is R in bits 7:0, G in 15:8, B in
23:16 and A in 31:24.

In revision B1 of the changed design (the *Loach-TMU specification*,
section Revision B) a pixel whose error bit is set has A zero. Its R, G, B
and error bit are those of the changed design, and a lane whose keep bit is
clear still has zero data and a zero error bit.

Level table
-----------

.. list-table::
   :header-rows: 1

   * - Entry
     - Levels
     - Width
     - After reset
     - Held in
   * - base address bits 39:8
     - 0 to 15
     - 32
     - 0
     - top
   * - window low corner s and t, (centre - 512) modulo the level size
     - 0 to N-1
     - 20 each
     - 0
     - every pipe

Texture addressing
------------------

Level L is 2^(20-L) texels on a side. Levels 0 to N-1 are clip levels, of
which memory holds a 1024 x 1024 window stored toroidally. Levels N to 15
are stored whole. The storage coordinate of texel (u, v) is (u mod 1024,
v mod 1024) on a clip level and (u, v) on a pyramid level.

A level is stored as rows of 8 x 8 tiles of 256 bytes. Tile (x, y) of level
L starts at byte address base[L] * 256 + (y * W + x) * 256, modulo 2^40,
where W is 128 on a clip level and 2^(17-L) on a pyramid level. Inside a
tile, quad q = 4 * ((v mod 8) >> 1) + ((u mod 8) >> 1) holds the texels
(even u, even v), (odd, even), (even, odd) and (odd, odd) at byte offsets
16q, 16q + 4, 16q + 8 and 16q + 12. A texel is R, G, B, A from its lowest
byte. The texel of parity b = 2 * (v mod 2) + (u mod 2) is called bank b.

Sampling
--------

The pixel for fragment (s, t, lod) is computed as follows, with every
quantity an integer.

1. Region test. For each clip level L, s_L = s >> L and t_L = t >> L are
   the point in 1/256 texels of level L. A level of 1024 texels or fewer
   (L of 10 or more) always passes. Otherwise the level passes when
   ((s_L - 256 lo_s[L] - 128) mod 2^(28-L)) < 2^18 - 256, so that the
   whole footprint lies inside the window, and the same holds for t. The
   frozen design accepts ((s_L - 256 lo_s[L]) mod 2^(28-L)) < 2^18
   instead.
2. Clamp. A clip level counts when it and every coarser clip level pass.
   F is the finest clip level that counts, or N when none does. L0 =
   max(lod >> 4, F) and L1 = min(L0 + 1, 15). The level weight w is 0 when
   F > lod >> 4, and 16 * (lod mod 16) otherwise.
3. Footprint, for each level L of L0 and L1. a = (s_L - 128) mod
   2^(28-L), u0 = a >> 8, fu = a mod 256, u1 = (u0 + 1) mod 2^(20-L), and
   likewise v0, v1 and fv from t. The four texels (u0, v0), (u1, v0), (u0,
   v1) and (u1, v1) are read at their storage coordinates.
4. Bilinear, per channel: top = lerp(T(u0, v0), T(u1, v0), fu), bottom =
   lerp(T(u0, v1), T(u1, v1), fu), C_L = lerp(top, bottom, fv).
5. Level, per channel: pixel = lerp(C_L0, C_L1, w).

Here lerp(a, b, x) = (a * (256 - x) + b * x + 128) >> 8. The error bit of
the pixel is the OR of the error bits of the lines that hold its eight
texels, whatever their weights.

Partition ports
---------------

All signal pins of ``tmu_pipe`` face the spine. Every output pin is driven
by a flop and every input pin is captured by a flop behind at most the
logic of a two-entry skid buffer, on both sides of the boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, and reset from the top's synchronizer, synchronized again
       inside
   * - ``frag_valid``, ``frag_ready``
     - in, out
     - 1, 1
     - fragment handshake
   * - ``frag_data``
     - in
     - 64
     - one fragment
   * - ``frag_last``
     - in
     - 1
     - the fragment ends its input beat
   * - ``frag_lane``
     - in
     - 1
     - the fragment's lane in its input beat
   * - ``pix_valid``, ``pix_ready``
     - out, in
     - 1, 1
     - pixel handshake
   * - ``pix_data``
     - out
     - 32
     - one pixel
   * - ``pix_last``, ``pix_lane``
     - out
     - 1, 1
     - copied from the fragment
   * - ``pix_err``
     - out
     - 1
     - the pixel read a line filled with an error
   * - ``cfg_valid``
     - in
     - 1
     - one-cycle configuration write, sent only while the pipe holds no
       fragment
   * - ``cfg_level``
     - in
     - 4
     - level written
   * - ``cfg_lo_s``, ``cfg_lo_t``
     - in
     - 20, 20
     - new window low corner, ignored for a pyramid level
   * - ``miss_valid``, ``miss_ready``
     - out, in
     - 1, 1
     - line request handshake
   * - ``miss_level``
     - out
     - 4
     - level of the missing line
   * - ``miss_tile_s``, ``miss_tile_t``
     - out
     - T, T
     - tile coordinates of the missing line, in storage coordinates
   * - ``fill_valid``
     - in
     - 1
     - one beat of the pipe's outstanding line; always accepted
   * - ``fill_data``
     - in
     - 128
     - quad k of the line at beat k, bank b in bits 32b+31 to 32b
   * - ``fill_last``
     - in
     - 1
     - the sixteenth beat
   * - ``fill_err``
     - in
     - 1
     - the beat came with a response other than OKAY
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains

A pipe has at most one line request outstanding, from the accepted request
to the beat with ``fill_last``, and the top sends no beat of another pipe's
line on its ``fill_valid``.

Cache
-----

Each pipe has 16 lines, numbered as slots 0 to 15. A line holds one 8 x 8
tile, tagged by level and tile coordinates, with a valid bit and an error
bit. After reset every line is invalid and the replacement pointer is slot
0. A line request always takes the slot under the pointer, and the pointer
then moves on by one, modulo 16. The error bit of a line is the OR of
``fill_err`` over its sixteen beats. A configuration write invalidates
every line of its level.

A pipe looks up the four texels of one level in one cycle, first level L0
and then level L1 of each fragment. When a texel misses, the lookup waits.
The pipe requests the missing lines one at a time, lowest bank first, and
repeats the lookup once each line is filled. Lines filled for one lookup
cannot evict each other, so a lookup is complete after at most four fills.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - configuration packet while fragments are in flight
     - the distributor stops at the packet until no pipe holds a fragment,
       writes the table and the pipes' corners in one cycle, and resumes;
       while every fragment hits and ``pix_ready`` is high, a packet leaves
       the fragment port idle for at most 15 cycles, and each packet right
       behind it for one more
   * - fill against a read held by ``pix_ready``
     - a pipe raises ``miss_valid`` only when no read waits between its tag
       stage and its bank output registers, so no fill writes a slot that a
       pending read uses and no bank sees a read and a write together
   * - two pipes' misses
     - the AXI master grants the waiting pipes in turn, starting after the
       pipe granted last, so a waiting pipe is passed over at most three
       times; one outstanding read each, with ARID equal to the pipe number.
       Beyond that, the order of different pipes' reads follows the timing
       of their misses
   * - interleaved R bursts
     - each beat goes to the pipe that RID names; beats of one burst keep
       their order, bursts of different IDs may interleave in any way
   * - error response
     - a beat with RRESP other than OKAY sets the line's error bit; the line
       stays valid, and every pixel that reads it has its ``pix_err`` bit set
   * - back-pressure on ``pix_ready``
     - every stage holds; no beat is dropped or repeated
   * - back-pressure on ``m_axi_arready``
     - the request holds its address and ID until accepted
   * - reset in mid-traffic
     - see below

Reset
-----

``rst_n`` resets the whole unit and the AXI interface together. While any
part of the unit is in reset, ``frag_ready``, ``pix_valid``,
``m_axi_arvalid`` and ``m_axi_rready`` are low, so no port accepts or offers
a transfer. After ``rst_n`` rises, ``frag_ready`` and ``m_axi_rready`` are
first sampled high at the fifth rising edge of ``clk``, or at the third in
test mode. A release within the recovery time of an edge can add one edge.
Fragments, pixels, line requests and cache contents in flight are lost, and
the level table and every line return to their reset state. The memory
system must drop any read outstanding when ``rst_n`` is asserted, as AXI
requires. The first fragment beat after the release is accepted in the first
cycle in which ``frag_ready`` is high, and is sampled with the reset table.

In test mode (``test_mode`` high) ``rst_n`` reaches the flops without the
synchronizers, the SRAMs are disabled, and the SRAM read data is forced to
zero.

Timing of a hit
---------------

A fragment beat accepted at rising edge k whose pixels hit in every pipe
they visit, with ``pix_ready`` high and no other traffic, is answered by a
beat with ``pix_valid`` high from rising edge k + 16, sampled first at edge
k + 17: the hit latency is 17 cycles. With every fragment hitting, the unit
accepts one beat of two fragments and returns one beat of two pixels in
every cycle. Beats with one fragment or none also pass at one a cycle.

Holding under back-pressure
---------------------------

Fragment n of the stream is looked up in pipe n mod 4. Every stage holds
while ``pix_ready`` is low, so the unit takes fragments until each of its
buffers is full. From an idle unit whose caches hold every line that the
stream reads, with ``pix_ready`` low and a beat of two fragments offered in
every cycle, the unit accepts exactly 64 fragments (32 beats).
``frag_ready`` then stays low until ``pix_ready`` rises.

.. list-table::
   :header-rows: 1

   * - Place
     - Fragments
   * - ingress skid buffer (two beats)
     - 4
   * - distributor's boundary registers, two a pipe
     - 8
   * - each pipe: input skid buffer 2, region 1, clamp 1, lookup stages 4,
       output skid buffer 2
     - 4 x 10
   * - collector's boundary registers, two a pipe
     - 8
   * - egress skid buffer (two beats)
     - 4
   * - total
     - 64

The lookup stages of a pipe are the eight places that hold one level:
address A and B, tag, SRAM access, bank output, horizontal and vertical
lerp and the level lerp's hold register. They hold both levels of four
fragments. The level lerp's output register is empty when the pipe stops,
because the pipe stops in the cycle in which its last pixel enters the
output skid buffer, and pixels of one pipe are at least two cycles apart.

The figure holds only for full beats offered in every cycle. The stages
from address A onwards stop together, so a gap in the stream that has
reached them stays there, and beats of one fragment fill the ingress and
egress skid buffers with half as many fragments.

The workload run of the testbench measures this figure as
``held_fragments``.

Timing of a fill
----------------

When a level misses, its lookup waits at the tag stage for the line. Let
edge r be the rising edge at which the last R beat of that line is accepted
on ``m_axi_*``, with ``pix_ready`` high and no other line outstanding. If
the far level L1 is the one that waits and the near level hit, the beat that
carries the waiting pixel is sampled with ``pix_valid`` high first at edge
r + 12 when the fragment is in pipe 0 or 1, and at edge r + 13 in pipe 2
or 3.

The line becomes valid at edge r + 2, after the top's fill register and the
pipe's fill write register, and the lookup enters the tag stage at r + 3.
From there the far level takes the same 9 cycles to the port as on a hit.
The fill beats of pipes 2 and 3 pass one more register at mid-spine.

The next fragment of the same pipe, four fragments later in the stream,
waits in the pipe's front end while the line is fetched. When it hits and
was accepted two beats after the waiting fragment, as in a stream of full
beats offered in every cycle, the beat that carries its pixel is sampled
with ``pix_valid`` high first 2 cycles after the waiting pixel's beat,
provided that every beat between them is complete by then. That is the
pipe's own rate on hits, one pixel every two cycles.

The workload run measures the three figures as
``fill_to_pixel_north_cycles``, ``fill_to_pixel_south_cycles`` and
``fill_next_hit_cycles``.

Derivative D
------------

Derivative D (the *Loach-TMU specification*, section Derivative D: a
32-line cache on 512 x 32 banks) has the ports, formats and rules of this
document with the differences below.

Each pipe has 32 lines of 8 x 8 texels, numbered as slots 0 to 31, and the
replacement pointer moves on modulo 32. The other rules of section Cache
hold unchanged. A pipe therefore reads from memory only the lines that it
does not hold among its last 32, and D makes fewer AXI reads than the
released design on a stream that reuses more than 16 lines a pipe.

A line keeps its error bit until it is replaced. Where memory answers
every read of a line the same way, D gives the released design's pixels in
the same order, with the same keep, error bits and data, and only the
cycles and the AXI reads differ. With a memory whose answer changes, D can
report an error on a pixel that the released design, having fetched the
line again, reports clean. A line that came with an error response is
fetched again only after the 32nd line request of its pipe after its own,
a configuration packet for its level or a reset.

The hit latency is 17 cycles, and the figures of sections Timing of a hit,
Holding under back-pressure and Timing of a fill are those of the released
design. D's tag stage takes one cycle at its RTL freeze (commit fac77c1),
so none of them changes.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``scan_in``, ``scan_out``
     - in, out
     - 28, 28
     - scan chains; bits 5p+4 to 5p belong to ``u_pipe<p>``, bits 27 to
       20 to the top's own flops

A partition of D has five chains, ``scan_in[4:0]`` and ``scan_out[4:0]``,
of at most 600 flops each. D is not a drop-in for the released top. Its
partition is 954.24 x 907.20 um and its die 2829.12 x 1886.22 um, fixed at
D's RTL freeze (*Loach-TMU specification*, section RTL freeze of D), with
C's arrangement of the ports: fragments on the west edge, pixels on the
east, AXI on the north.
