Loach-TMU verification
======================

The unit is verified at its ports against a bit-exact reference model. The
model (``model/tmu_model.py``) follows the *Loach-TMU interface* and
predicts every output beat of a stream and the number of line requests of
each pipe. A generator (``tests/gen_cases.py``) runs the model over a
scripted stream and writes one case file a run into ``tests/cases/``. The
self-checking testbench (``tb/loach_tmu_tb.sv``) drives the case into
``loach_tmu``, answers its reads from a procedural memory, and compares
every pixel beat with the model's. The expected results depend only on the
stream and the memory contents, never on timing, so the bench can throttle
every handshake at random without changing them.

Case files
----------

A case file holds 160-bit records, one a line in hexadecimal, read with
``$readmemh``. Bits 159 to 156 give the kind.

======  =========  ==========================================================
Kind    Name       Payload
======  =========  ==========================================================
1       SETUP      bits 7:0 error shift k (0 for no errors), 15:8 percent of
                   cycles with ``pix_ready`` low, 23:16 with
                   ``m_axi_arready`` low, 31:24 R gaps, 39:32 and 47:40 least
                   and most read latency in cycles, 48 interleaving of bursts
                   of different IDs, 63:56 ``frag_valid`` gaps; only k
                   changes the expected results
2       BEAT       bit 131 ``frag_cfg``, 129:128 ``frag_keep``, 127:0
                   ``frag_data``; one input beat, sent in order
3       RESET      wait bits 15:0 cycles while traffic flows, assert
                   ``rst_n`` between clock edges, hold it bits 31:16 cycles,
                   release it, and offer the next beat from the first cycle
                   after the release
4       EXPECT     bits 67:66 keep, 65:64 error bits, 63:0 data of the next
                   output beat
5       IDLE       hold ``frag_valid`` low for bits 15:0 cycles
6       MARK       bit 0: the next beat opens the steady window; bit 1: the
                   last beat closed it; bit 2: the next beat is a latency
                   probe whose latency must be bits 23:16 cycles; bits 3 and
                   4 stop and restart the throttling of ``pix_ready``
7       PIXHOLD    hold ``pix_ready`` low for bits 15:0 cycles, or until
                   memory has returned R beat number bits 23:16 of the first
                   burst that starts during the hold (255 for never)
8       FILLS      bits 1:0 pipe, 31:16 its expected number of reads since
                   the last reset, checked at the end of a segment that no
                   reset cut
15      END        end of the case
======  =========  ==========================================================

At a RESET the outputs received in the segment must be a prefix of the
segment's expected beats, and the rest are dropped, because a reset loses
what is in flight. The memory model drops every outstanding read at the
reset.

Memory contents
---------------

Memory is a function of the address, the same in the model and the bench.
With lowbias32(x) the integer hash ``x ^= x >> 16; x *= 0x7feb352d;
x ^= x >> 15; x *= 0x846ca68b; x ^= x >> 16`` (modulo 2^32), the word at
byte address A is lowbias32(((A >> 2) ^ (A >> 34)) mod 2^32). Beat k of the
burst for line B carries the words at B + 16k + 4b in bits 32b + 31 to 32b.
With an error shift k above 0, line B is bad when
lowbias32(((B >> 8) mod 2^32) ^ 0x5bd1e995) mod 2^k is 0, and then only its
beat number (h >> 16) mod 16 answers SLVERR, with the normal data.

Latency and throughput
----------------------

A fragment beat accepted at edge k and first sampled as an output beat with
``pix_valid`` high at edge k + n has latency n. Each latency probe is sent
to an idle unit with ``pix_ready`` high and must measure exactly 17. The
workload run prints ``FIGURE hit_latency_cycles``, the largest probe
latency, and ``FIGURE hit_pixels_per_cycle``, the pixels answered from the
first to the last beat of the steady window divided by the cycles between
those output beats, both counted. Random gaps on ``frag_valid`` are off in
the steady window.

Runs
----

Sign-off runs the twelve runs of ``design.json`` in Verilator, and
``make bench`` and ``make bench-sim`` run them in Verilator and in the
simulator. Every run ends with ``BENCH PASS`` or stops with ``BENCH FAIL``
and a reason.

=====================  =========================================================
Run                    Covers
=====================  =========================================================
``workload``           warm caches, then 400 beats of two hits each, and four
                       latency probes; gives both figures
``random`` (seeds 1,   patches over many levels, random keep patterns, moving
2)                     windows and bases, throttling of every handshake
``config``             configuration packets in mid-stream and back to back,
                       behind hits and behind misses
``reset``              three resets in mid-traffic, each followed by a fragment
                       in the first cycle that ``frag_ready`` allows
``edges``              keep 00, 01, 10 and 11, LOD 0 and 15 and above, window
                       and level edges, wrap at 2^20, points outside every
                       window, bases that wrap the address space
``errors``             error responses; footprints across tile edges; every
                       pipe, slot and bank once carrying a pixel's only bad
                       texel
``dr1_hold``,          the round-robin pointer on the slot of a held hit with
``dr1_release``        ``pix_ready`` low across the next miss, released on a
                       timeout or at R beat 8 (design review DR-1)
``dr6``                a lookup whose fill evicts a line that it hit
                       (design review DR-6)
``dr3``                every clip level at its window edges on both axes
                       (design review DR-3 at the built size)
``stress``             random traffic with every throttle high
=====================  =========================================================

The bench also checks every read request (ARLEN 15, ARSIZE 4, ARBURST
INCR, a 256-byte aligned address, ARID below 4, one read a ID), the AXI
valid rules on the unit's outputs, that the handshake outputs stay low
during reset and for the four edges after it, and that ``m_axi_rready``
never falls while the unit is out of reset. The RTL's own assertions check
that no bank reads and writes in one cycle, that no fill writes while a
read waits between the tag stage and the bank output registers, that fills
arrive only for an open request, and that configuration arrives only at an
empty pipe.

Unit tests
----------

``tests/region/run.sh`` checks ``tmu_region`` alone at 6, 8, 11 and 12 clip
levels against vectors from the model: each level and axis at low - 0.5,
low, low + 0.5, low + 1023, low + 1023.5 texels and at the exact bounds,
0.25 and 1023.75 texels on levels of 1024 texels or fewer, wrapping
windows and random points. ``python3 model/tmu_model.py --self-test``
checks the model against hand-worked values.

Known weaknesses
----------------

* Nothing checks that a read address is a line that some fragment of the
  case can read. A wrong address is still seen through the pixel data.
* FILLS counts are checked only in segments that no reset cut.
* The DR-1 cases depend on the depth of the output path: they trap the
  held read at the banks with 5 to 9 leading hits a pipe. A change of that
  depth by more than about two fragments needs new counts.
* The kit's SRAM model keeps its output through a write, so a fill that
  overwrote the output of an uncaptured read would go unseen in the pixels.
  The RTL assertion ``fill_avoids_reads`` covers that case.
* Scan shift and test mode are not exercised by the bench.
* Three mutants survive sign-off's draw, and none can change an output: the
  SRAM read enable stuck high (it only adds a write-through during fills,
  and every capture follows a read), and the lost resets of a partition's
  first synchronizer flop and of ``access_valid`` (the top holds every pipe
  idle for two cycles after its own release, and a stale ``access_valid``
  clears at the first edge without reaching a pixel).
