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
                   of different IDs, 63:56 ``frag_valid`` gaps, 64
                   ``test_mode`` high for the whole run; only k and bit 64
                   change the expected results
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
                   4 stop and restart the throttling of ``pix_ready``; bit 5:
                   the next beat opens the throttled window, with
                   ``pix_ready`` following bits 31:24, one bit a cycle from
                   bit 0, once the earlier beats have left; bit 6: the last
                   beat closed it; bit 7: the next beat opens the held
                   window, in which the fragments accepted while
                   ``pix_ready`` is low must number bits 39:32; bit 8: the
                   last beat closed it; bit 9: the next beat is a fill probe,
                   whose lane 0 fragment waits for a line of pipe bits 57:56
                   and must leave bits 47:40 cycles after that line's last R
                   beat; bit 10: the next beat carries the next fragment of
                   the probe's pipe and must leave bits 55:48 cycles after
                   the probe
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
to an idle unit with ``pix_ready`` high and must measure exactly 17.

The steady window sends hits with ``pix_ready`` held high. From its first
output beat to its last, ``pix_valid`` must be high in every cycle, and
``frag_ready`` must be high in every cycle after its first beat is taken.

The throttled window follows it with the same hits, while ``pix_ready``
is high in seven cycles of eight. Because the unit answers one beat a cycle
on hits and every stage holds on back-pressure without loss, a cycle with
``pix_ready`` low can delay the stream by that cycle and no more. From the
first output beat of the window to the last, every cycle with ``pix_ready``
high must therefore carry a beat. Random gaps on ``frag_valid`` are off in
both windows.

The held window follows them on an idle unit. A PIXHOLD record holds
``pix_ready`` low for 300 cycles, and 60 beats of two hits each are offered
from two cycles later. The bench counts the fragments accepted at edges at
which ``pix_ready`` is low, and the count must equal the figure of the
*Loach-TMU interface*, section Holding under back-pressure.

Each fill probe is sent to an idle unit with ``pix_ready`` held high. It is
a beat of two fragments whose lane 0 fragment has its near level cached and
its far level touching one line that its pipe does not hold. The beats after
it carry hits, and the fragment of the same pipe two beats later is marked
as its next hit. The bench records the edge of the last R beat of every
burst by ID. The probe's beat, counted from that edge, and the next hit's
beat, counted from the probe's, must leave at the figures of the interface,
section Timing of a fill. The workload has one probe in pipe 2 and one in
pipe 0. While the line is fetched the next hit waits in the clamp stage
with its near level already sent, so a clamp that sent that level again
after the stall would delay it by a cycle.

The workload run prints seven figures:

==================================  ==========================================
Figure                              Definition
==================================  ==========================================
``hit_latency_cycles``              the largest probe latency
``hit_pixels_per_cycle``            pixels answered from the first to the last
                                    beat of the steady window, divided by the
                                    cycles between those output beats, both
                                    counted
``throttled_pixels_per_cycle``      pixels answered in whole periods of the
                                    pattern from the first beat of the
                                    throttled window, divided by those cycles
                                    (1.750 when no beat is missing)
``held_fragments``                  fragments accepted in the held window while
                                    ``pix_ready`` is low
``fill_to_pixel_north_cycles``      cycles from the last R beat of the line to
                                    the fill probe's beat in pipe 0
``fill_to_pixel_south_cycles``      the same in pipe 2
``fill_next_hit_cycles``            cycles from the fill probe's beat to its
                                    next hit's beat
==================================  ==========================================

A value of the last four other than the interface's stops the run with
``BENCH FAIL``.

Runs
----

Sign-off runs the twelve runs of ``design.json`` in Verilator, and
``make bench`` and ``make bench-sim`` run them in Verilator and in the
simulator, with the checks inside the design added. Every run ends with ``BENCH PASS`` or stops with ``BENCH FAIL``
and a reason.

=====================  =========================================================
Run                    Covers
=====================  =========================================================
``workload``           warm caches, 400 beats of two hits each in the steady
                       window and again in the throttled window, 60 beats
                       against a held ``pix_ready``, four latency probes and
                       two fill probes; gives the figures
``random`` (seed 1)    patches over many levels, random keep patterns, moving
                       windows and bases, throttling of every handshake
``testmode``           ``test_mode`` high and ``scan_en`` low throughout, with
                       a reset in mid-traffic and errors on; every pixel is
                       zero, and keep, error bits, order and line reads are
                       checked as usual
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

The bench also checks every read request (ARLEN 15, ARSIZE 4, ARBURST INCR,
a 256-byte aligned address, ARID below 4, one read a ID), the AXI valid
rules on the unit's outputs, that the handshake outputs stay low during
reset and for the four edges after it, and that ``m_axi_rready`` never
falls while the unit is out of reset. In test mode ``rst_n`` bypasses the
synchronizers and the unit leaves reset earlier, so the testmode run checks
only that no transfer happens while ``rst_n`` is low. The RTL's own
assertions check that no bank reads and writes in one cycle, that no fill
writes while a read waits between the tag stage and the bank output
registers, that fills arrive only for an open request, and that
configuration arrives only at an empty pipe.

Checks inside the design
------------------------

``tb/tmu_internal_checks.sv`` binds three checkers into the RTL. Sign-off's
bench must not reach inside the design, so ``design.json`` leaves this file
out. ``tb/run.sh`` compiles every file in ``tb/``, so ``make bench`` and
``make bench-sim`` run the checkers in all twelve runs, and CI runs ``make
bench``. Like the port rules, they judge from the third edge of a run.

.. list-table::
   :header-rows: 1

   * - Checker
     - Bound to
     - Rule
   * - ``tmu_bank_pins_check``
     - every SRAM macro
     - outside reset, the macro enable is high exactly when the read or the
       write enable is, the two are never high together, and none is unknown
   * - ``tmu_sync_check``
     - every ``tmu_reset_sync``
     - both flops are low at every edge at which the reset input is low
   * - ``tmu_pipe_reset_check``
     - every ``tmu_pipe``
     - the valid, far and ready bits of the stages and skid buffers, the
       request and fill bits of the miss logic and the line valid and error
       bits are known and low at every edge at which the partition's
       synchronized reset is low, and at the first edge after it rises

Under four-state simulation a valid bit that has no reset is unknown after
power-up, so the simulator catches it in every run. Verilator starts the
flops at zero, and it sees such a bit when a reset in mid-traffic finds the
bit high, as a reset of the reset run does.

Unit tests
----------

``tests/region/run.sh`` checks ``tmu_region`` alone at 6, 8, 11 and 12 clip
levels against vectors from the model: each level and axis at low - 0.5,
low, low + 0.5, low + 1023, low + 1023.5 texels and at the exact bounds,
0.25 and 1023.75 texels on levels of 1024 texels or fewer, wrapping
windows and random points. ``python3 model/tmu_model.py --self-test``
checks the model against hand-worked values.

Late change
-----------

The late change is run on the patched copy of the sources that
``make eco-copy`` builds. The copy's cases come from the patched model, and
its bench reads them beside its own source file, so every run in the table
of Runs checks the patched rule. The frozen sources keep their own runs, and
``make bench``, ``tests/region/run.sh`` and ``make dr3-12`` still pass on
them.

=========================  ===========================  ==========================================
Target                     Sources                      Runs
=========================  ===========================  ==========================================
``make eco-bench``         patched copy                 the model's self-test, the check of the
                                                        cases against the model, the twelve runs
                                                        of ``design.json``, the region unit test
                                                        at 6, 8, 11 and 12 clip levels, and
                                                        ``dr3_12``
``make eco-dr3``           patched copy, 12 levels      ``dr3_12``
``make dr3-12``            frozen sources, 12 levels    ``dr3_12``
``make eco-equiv``         patched netlist and RTL      both jobs of the equivalence proof
sign-off of both levels    patched copy                 lock, design and the twelve runs at each
                                                        level
=========================  ===========================  ==========================================

``dr3_12`` covers the 12-level case of design review DR-3. It runs on a copy
whose package sets ``CLIP_LEVELS`` to 12. Every window is centred on the
centre of level 11, and one fragment is sent there with LOD 0. Level 11 is
512 texels, so its window wraps and the point lies exactly on its low
corner. The model must sample levels 0 and 1 with weight 0, or the case is
not written, and the bench compares the pixel.

``ci-eco`` runs ``eco-copy``, the region unit test and ``dr3_12`` on the
patched copy, ``dr3_12`` on the frozen sources, and sign-off's lock, design
and bench groups of both patched levels. On a clean export of commit c745915
every part passed in 72 s from an empty build folder, and ``eco-bench`` and
``eco-equiv`` passed as well (12 of 12 runs, 1,116, 1,308, 1,572 and 1,644
region checks, both proof jobs).

Each of these was seen to fail once on a bad input:

* The patched RTL against the frozen cases fails 7 of the 12 runs
  (``random``, ``testmode``, ``config``, ``reset``, ``edges``, ``dr3`` and
  ``stress``), so the runs tell the two rules apart.
* ``dr3_12`` fails on a patched copy whose bounds also apply to levels 10
  and 11 (``BENCH FAIL`` on the first pixel).
* The proof of the patched netlist against the frozen RTL ends as not
  equivalent in both jobs.
* ``eco-copy`` stops when a hunk of a patch does not apply.

Revision B
----------

Revision B0 has the changed design's RTL, model and cases, so its bench
and cases are those of section Late change. Revision B1 runs on its own
copy of the sources (``make revb-copy``), the late change's copy with B1's
patches. Its model zeroes the alpha of a pixel whose error bit is set, and
its case files are those that the patched model generates. ``make
revb-tb`` runs the copy's model self-test, the check of its cases against
the model and the twelve runs of ``tb/run.sh`` in Verilator with the checks
inside the design. All 12 runs pass, with a latency of 17 cycles and 2.000
pixels per cycle (run R19).

``make revb-cases`` compares B1's case files with the changed design's
record by record under the rule ``alpha-on-error`` of
``scripts/compare_cases.py``. In every lane whose error bit is set, B1's
alpha must be zero. Every other bit of every record must be equal, and at
least one error lane must have a non-zero alpha in the changed design, so
that the rule is exercised (*Loach-TMU design review*, RB-3). Its summary
(``build/revb/compare_alpha.txt``) gives these counts (run R19).

======================================  ========
Comparison                              Count
======================================  ========
files                                   16
records of the changed design           14,396
error lanes                             960
error lanes with non-zero alpha before  830
error lanes whose alpha was cleared     830
======================================  ========

The 130 error lanes that keep their alpha are those of the testmode case,
whose pixels are zero in both designs.

The spare clusters are held by the floorplan check whenever a level's flow
settings give a spare pitch. It requires one cluster in every open tile and
none elsewhere, the twelve cells of each cluster by role and master, a
partition share of 2 to 3% of the placed cells, every logic cell within
0.75 pitch of a cluster, no spare in a block or a halo, every spare input
but the flop's clock and scan pins on its cluster's ties, every spare flop
on a chain, a sink of the ``clk`` tree and enabled by ``scan_en``, and 56%
utilization with the spares. The scan shift simulation of the own checks
(``make own-checks ASSEMBLY=b0`` and ``ASSEMBLY=b1``) shifts a pattern
through every chain of the routed netlists and fails on a scan flop in no
chain, so it counts the spare flops with the others. B1 adds no flop, so it
is checked against B0's chain reports.

The port buffers of B0's top are held by the floorplan check whenever the
top's settings give a reach (``PORT_BUFFER_REACH``): every signal port but
the skipped ``clk`` must have exactly one connection, a ``sg13g2_buf_*``
input for an input port and its output for an output port, fixed, with its
centre within the reach of the pin's centre. The check reports the count
and the farthest buffer of each edge. The same settings let a tile cut by
the core's edge count its own part, as the flow's spare step does. The
unit model check of ``make handoff-b0`` and ``handoff-b1`` binds the
inputs with the specification's driving cell to 5 ps as well
(``--bind-driven``), since these ports are buffered at their pins.

Each of these was seen to fail once on a bad input:

* The alpha comparison (``tests/compare_alpha/run.py``) gives 19 of 19
  inputs as expected. It fails on R or B changed on an error pixel, on
  alpha changed on a pixel without the error bit, on an error pixel whose
  alpha is left or half cleared, on the error bit cleared, on data or an
  error bit in an empty lane, on cases with no error lane or none with a
  non-zero alpha, on the unchanged design, on a shifted latency, on a
  missing or extra file or record, on an unreadable file or folder, and on
  the real pair under the default rule. It passes the real pair under
  ``alpha-on-error``.
* The floorplan check (``tests/floorplan/run.py --spares``) fails on seven
  bad copies of B0's placed layouts: a partition without spares, a cluster
  without its XOR2, a spare flop out of its chain, a spare flop clocked from
  its tie, a spare inverter in an SRAM halo, a spare input left floating and
  a spare at the top in a partition halo. Its port buffer rows fail on the
  released changed top as placed, whose port buffers are not fixed, lie up
  to 1,450 um from their pins and leave 22 ports without one, and on
  three bad copies of B0's placed top: a port buffer moved 150 um, one left
  movable and a second load on a port. B0 as laid out passes (run R21).
* The unit model check (``tests/unit_views/run.py``) passes a model whose
  pin is 0.1 pF heavier without ``--bind-driven`` and fails it with the
  flag, besides its earlier cases (12 of 12 as expected).
* The scan shift simulation (``tests/scan_shift/run.py``) fails on a
  spare flop that is clocked and enabled but stitched into no chain, with
  its six earlier bad netlists, and passes the whole one (7 of 7 cases).
* The mask list (``tests/mask_list/run.py``) gives 15 of 15 cases as
  expected on small GDS pairs. It passes a metal-only change, a via placed
  by the router and a doubled instance, and fails on Activ moved, GatPoly
  added, Cont removed, TopMetal1 changed, an Activ label moved, a moved
  instance, an added cell, no change, an unreadable or missing file, a
  missing top cell and a layer table that numbers the metals differently.
* The list of unused spare cells of the hand-off
  (``tests/spare_list/run.py``) gives 11 of 11 cases as expected. It
  reports a used gate, flop and tie, and fails on a DEF without spares, on
  a line or net that it cannot read, on a section shorter than its count,
  on a cluster without one of its roles, on a spare of another master and
  on an unplaced spare.

``ci-revb`` runs sign-off's lock, design, bench, coverage and mutant groups
of all four configurations, B0's partition through global placement with
its checks and proof, both B0 levels placed for the early sign-off runs,
the floorplan check with the spares and its test, ``revb-cases`` with its
test, and the tests of the mask list and the spare list. It does not route
B0, make B1's layout, compute the mask list of the real layouts or run the
scan shift simulation. ``make signoff-revb`` runs those, with sign-off's
layout checks of all four configurations. ``make revb-tb`` runs in neither.

The mutant draws of B0 in sign-off (run R18) equal the changed design's,
with the same survivors: ``texel_valid`` never reset in the partition's
draw, and the SRAM read enable stuck high, a partition's first
synchronizer flop never reset and ``access_valid`` never reset in the
top's (section Mutants). In the draws of B1 (``ci-revb`` at commit
17a2f72) the top keeps those three survivors. The partition's draw sets
aside ``texel_valid`` never reset by sign-off's rule for macro pins, as it
does ``color_valid``, and catches every mutant that it keeps. The release
run reports the draws of both revisions again.

======================  ===========  =============  =============
Draw                    Changed      Revision B0    Revision B1
======================  ===========  =============  =============
``loach_tmu``, all      28 of 30     28 of 30       28 of 30
``loach_tmu``, control  19 of 20     19 of 20       19 of 20
``tmu_pipe``, all       30 of 30     30 of 30       30 of 30
``tmu_pipe``, control   19 of 20     19 of 20       20 of 20
======================  ===========  =============  =============

Revision C
----------

Revision C runs on its own copy of the sources (``make revc-copy``), B1's
copy with C's power patch, and keeps B1's model, cases and bench. It must be
cycle-equivalent to B1 at the unit's ports, which four own checks show on
top of the locked bench.

``make revc-traces`` builds the locked bench of each copy with a recorder
bound to ``loach_tmu`` (``tests/port_trace/``), runs every one of the 12
locked runs on both and compares the traces cycle by cycle with
``scripts/compare_traces.py``. Reset, ``scan_en``, ``test_mode``,
``scan_in`` and ``scan_out`` are compared in every cycle, and so are the
valid and ready of the fragment, pixel, AXI read address and read data
interfaces. A payload is compared in every cycle whose valid is high. The
transfer counts of each trace must also equal the bench's own summary.
``make revc-traces-test`` feeds the comparator bad copies of a real trace
of B1 and requires it to fail at the exact cycle and signal on a transfer
delayed by one cycle and on a flipped payload bit on each of the four
interfaces, on a flipped ready, reset or scan bit and on a truncated or
unreadable trace, and to pass when only idle payloads differ (33 cases).
The changed design's copy, which keeps the alpha of error pixels, fails
the comparison in run ``errors``, on the alpha of an error pixel.

``make revc-rc3`` writes the case of review row RC-3 from B1's model and
runs it through the locked bench on both copies. A pixel with a zero u
fraction has its u texels in a clean line and its u + 1 texels in a line
filled with an error response, on each level in turn, with a clean pixel
beside them. The script asserts the footprint on the case itself, and the
bench requires the error bit and a zero alpha. The same case with a
non-zero alpha expected fails on B1, and the case fails on the changed
design's copy. A scratch copy of C that took the error bit from the read
texels alone failed this case, the locked bench and the trace comparison.

``make revc-reads`` counts the reads of every SRAM macro on every locked
run and compares them with the reads that the rule of zero weights needs,
derived again in Python from the weights, level weight and far bit of
every lookup that reaches the banks. C's reads equal the rule's exactly on
every run, and B1 reads every bank once a lookup. On the workload C makes
13,645 reads against B1's 14,160. The check also counts lookup addresses
loaded into a bank that no access then uses, which must be none.
``make revc-reads-test`` applies the two mutants of C's partition draw
that change only power, a far footprint read with a zero level weight and
the address of bank 2 loaded for every lookup, and requires the check to
fail on each for its own reason.

All four run in ``make signoff-revc``, and the bad-input tests, the case
and the count's mutants in CI. C's copy passes every run of ``tb/run.sh``
in Verilator with the checks inside the design.

Derivative D
------------

Derivative D runs on its own copy (``make revd-copy``), C's copy with D's
RTL patch, a model and cases patch and a bench patch. The model holds 32
slots, and ``revd/refresh.sh`` regenerates the cases from it with leading
fills before each DR-1 episode and before each of DR-6's two hazards, so
that the 32-slot pointer wraps as the 16-slot one did. With a 16-slot model
the same generator writes C's cases byte for byte. The bench patch binds
the checks inside the design to the 512 x 32 macro and gives the victim
order check 32 slots.

``make revd-tb`` runs the model's self-test, the generator's check and the
12 locked runs with the checks inside the design (all pass, latency 17).
``make revd-cases`` holds D's cases to C's: they may differ only in the
FILLS counts, in leading blocks of fragment beats with their pixels before
the named DR-1 and DR-6 notes, and, only with ``REVD_TAG_CYCLE=1``, in the
expected latency. ``make revd-cases-test`` gives it 22 cases, among them a
changed pixel, records inserted mid-case, leading fills in a case that
takes none, a block left out and C's cases offered as D's. ``make
revd-hazards`` binds a monitor in each partition that counts the fills into
a held read's slot (DR-1) and into a slot that the same lookup hit (DR-6),
and compares them with the model. D's cases give 8 a DR-1 episode and 4 a
pipe in DR-6, and C's cases run on D reach neither, although their bench
runs pass.

``make revd-pixels`` records every locked run on both RTLs with both case
sets and compares the pixel streams of each pipe and of the unit in order,
without their cycles (``scripts/compare_pixels.py``). A run on the other
design's cases counts only if its bench stopped on the fill count, its
last check, and each design must pass its own cases. ``make
revd-pixels-test`` shows the comparison failing on a changed pixel, error
bit or keep, two swapped pixels and a dropped last pixel (35 cases).
``make revd-own`` writes the two own cases from each model, runs each
version on its own design and requires it to fail on the other's on the
read count. ``make revd-reads`` and ``revd-reads-test`` run C's bank read
check on D with the 512 x 32 macro.

Errors case of D
~~~~~~~~~~~~~~~~

``make revd-errors`` writes an own case of D, ``own_errors``, with the
model and case generator of D's copy (``revd/errors_case.py``). Each
fragment lies where the four near tiles of a block meet, at the centre of
the block's far tile, so that its pixel reads four near lines and one far
line, and no fraction is zero. When one near tile is the only bad line of
the block, the pixel has exactly one bad texel, and the tile's place in the
block sets its bank: the lower right tile is read from bank 0 and the upper
left from bank 3. The five lines of a block are fresh and fill five slots
from the victim pointer in bank order, so the bad line of bank b lands in
slot pointer + b. The pointer moves five slots a block and therefore visits
every slot. Every fifth block is clean, and each block is read again as
hits within three of its pipe's fragments. The pipes read disjoint blocks
of levels 0 to 5, 7 and 9, each with the next level as its far level.

The generator replays the written case through D's model. Each texel takes
its slot from its own lookup. A texel is bad when its line was filled with
an error response, and it is read when its lerp weights and, on the far
level, the level weight are non-zero (row PW-6). Every pixel with a bad
texel must expect the error bit and a zero alpha with unchanged R, G and B,
and every other pixel must be clean. The expected beats and fill counts in
the file must be the model's. Each of the 512 (pipe, slot, bank) places
must carry a lone bad texel that is read, both on the fill and on a later
hit, and the generator fails naming any place left uncovered. The locked
bench then runs the case on D's copy with a monitor bound in each
partition (``revd/errors_places.sv``), which counts the same pixels and
places at the tag stage from the error bits of the lines hit. Its count
must equal the replay's.

==========================================  ================  ====================
Figure                                      ``own_errors``    R26's ``errors``
==========================================  ================  ====================
pixels, with an error                       1,273, 1,025      1,245, 830
pixels with a lone bad texel that is read   1,025             284
places covered of 512                       512               230
covered on the fill, on a hit               512, 512          228, 5
line reads a pipe                           795               1,132 to 1,148
==========================================  ================  ====================

The monitor gives the same pixels and places as the replay on both cases.
The case passes on D in 66,715 cycles. R26's errors case leaves 282 places
uncovered, and counting every lone bad texel, read or not, raises its 230
places to 267.

``make revd-errors-test`` shows the checks failing. The count fails on
R26's errors case and on a case written from a 16-slot copy of D's model,
which leaves the 256 places of slots 16 to 31 uncovered. It also fails on
the case written with pipe 2, slot 17, bank 1 left out, and names that
place as the only one uncovered. The bench passes that case, and the
monitor sees 511 places there. The comparison of the two counts fails when
the full case meets the monitor's log of the gap case. Two copies of the
full case fail both the count and the bench, which stops at the changed
beat with the design giving the full case's beat: one with an error pixel
expected with its clean alpha, one with the same pixel expected without
its error bit. Both targets take under 25 s from an empty build folder and
run in CI.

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
* Scan shift is not exercised by the bench. Test mode runs only in the
  short testmode case, in which every texel reads as zero, so that run
  checks no texel data.
* No run of the bench holds the packet's cost at the fragment port, the
  edge at which ``frag_ready`` and ``m_axi_rready`` first rise after a
  reset (the bench checks only that they stay low for four edges), the rate
  of beats with one fragment or none, the AXI master's grant order, or that
  ``frag_ready`` does not wait for ``frag_valid``, as the *Loach-TMU
  interface* states them in sections Where requests meet, Reset and Timing
  of a hit. They were read from the RTL, and all but the grant order were
  also seen in a simulation outside the bench, of the frozen RTL and of D's
  copy, that the repository does not keep.
* The held figure and the fill timings are exact. A change to a buffer
  depth or to a register of the fill path changes them, and the interface
  and the generator's constants must then change together.
* D's locked errors case puts a read lone bad texel under only 230 of D's
  512 (pipe, slot, bank) places. The own case ``own_errors`` covers all
  512, but every lone bad texel there is on the near level, in a fresh
  block read right after its fill and once more within three fragments.
  The far level never carries it, and no line is held long, reset or put
  through test mode. A clean read of a slot refilled over a bad line
  occurs in 80 of 128 (pipe, slot) pairs and is not required. The monitor
  applies the same rule for a lone bad texel as the replay, so their
  agreement confirms the design's slots and error bits, not the rule, and
  it was run in Verilator only.
* Four mutants still survive the sign-off draws of each design up to B0,
  and three in B1's (section Revision B). The draws build the design
  flattened and run only the bench of its design description. None of the
  survivors can change a port in any cycle, and only the checks inside the
  design, which that bench must leave out, catch them (section Mutants).
  In revision C
  six survive: three that the checks inside the design catch, the victim
  order that only its own check inside the design sees, and two that
  change only the bank reads, which ``make revc-reads`` catches.

Mutants
-------

Seven mutants survived sign-off's two draws before the held window, the
fill probes and the checks inside the design were added. Each was applied
by hand to a copy of the sources outside ``rtl/`` and run through
``tb/run.sh`` in Verilator and in the simulator, and each fails there as the
table shows. The real RTL passes every run in both, and also in Verilator
from all-ones initial state and from random state with seeds 3 and 7.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Fails
     - In sign-off's draws
   * - ``~out_valid`` stuck at 0 in the partition's output skid
     - workload: 60 fragments in the held window
     - caught by the workload run (partition's draw)
   * - ``~(skid_valid | load_skid)`` stuck at 0 in the partition's fragment
       skid
     - workload: 60 fragments in the held window
     - caught by the workload run (partition's draw)
   * - ``clamp_far`` cleared while the front end stalls
     - workload: the next hit leaves 3 cycles after its fill probe
     - caught by the workload run (partition's draw)
   * - SRAM read enable stuck high
     - every run: ``tmu_bank_pins_check``, read enable high with the macro
       disabled
     - survives the top's draw
   * - first synchronizer flop of a partition never reset
     - every run: ``tmu_sync_check``
     - survives the top's draw
   * - ``access_valid`` never reset
     - ``tmu_pipe_reset_check``: every simulator run (unknown after
       power-up) and the Verilator reset run
     - survives the top's draw
   * - ``color_valid`` never reset
     - ``tmu_pipe_reset_check``: every simulator run and the Verilator
       reset run
     - survives the partition's draw
   * - ``texel_valid`` never reset
     - ``tmu_pipe_reset_check``: every simulator run and the Verilator
       reset run
     - survives the partition's draw in the changed design and the 150 MHz
       grade

The four survivors reach no port. The macro enable stays low outside reads
and fills, so a read enable held high only adds a write-through to the
macro's output during a fill, and every capture of that output follows a
read. A partition whose first synchronizer flop keeps its value leaves
reset one edge early, while the top keeps ``frag_ready`` and
``m_axi_rready`` low until every partition is out of reset either way. A
stale ``access_valid``, ``texel_valid`` or ``color_valid`` sends one near
level down the back end, since the far bit beside each is reset, which loads only the level lerp's hold register before the first
fragment overwrites it, and makes no pixel because ``pixel_valid`` needs a
far level.

Sign-off's mutant check was run on the sources of commit c745915, before
these tests, and of commit ed9070a, after them. The frozen RTL gives both
the same draws.

======================  ===============  ===============
Draw                    Before           After
======================  ===============  ===============
``loach_tmu``, all      28 of 30         28 of 30
``loach_tmu``, control  19 of 20         19 of 20
``tmu_pipe``, all       29 of 30         30 of 30
``tmu_pipe``, control   17 of 20         19 of 20
======================  ===============  ===============

In the partition's draw one more mutant is proved equivalent in both runs,
and in the top's one is set aside by sign-off's rule for macro pins.

The changed design and the 150 MHz grade share their RTL, so their draws
are the same (run R17). The partition's draw there sets aside the
frozen draw's ``color_valid`` mutant by sign-off's rule for macro pins and
draws ``texel_valid`` never reset in its place, which survives. The top's
three survivors are those of the frozen draw. The ``texel_valid`` mutant was
applied by hand to a copy of the grade's sources and run through
``tb/run.sh``. In Verilator the reset run fails (``valid bits
0000000000010000000000000000000 in reset``), and in the simulator all 12
runs fail at cycle 2 with the bit unknown.

======================  ===============  ===============
Draw                    Changed          150 MHz grade
======================  ===============  ===============
``loach_tmu``, all      28 of 30         28 of 30
``loach_tmu``, control  19 of 20         19 of 20
``tmu_pipe``, all       30 of 30         30 of 30
``tmu_pipe``, control   19 of 20         19 of 20
======================  ===============  ===============

Revision C's draws differ from B1's, because its RTL does. In run R24
``loach_tmu_c`` caught 28 of 30 and 18 of 20 control mutants, and
``tmu_pipe_c`` 30 of 30 and 18 of 20. Each survivor was applied by hand to
a copy of C's sources as above.

.. list-table::
   :header-rows: 1

   * - Mutant of C's draws
     - Fails
   * - SRAM read enable stuck high (top)
     - every run, in Verilator and in the simulator: ``tmu_bank_pins_check``
   * - first synchronizer flop of a partition never reset (top)
     - every run, in Verilator and in the simulator: ``tmu_sync_check``
   * - ``access_valid`` never reset (top)
     - ``tmu_pipe_reset_check``: every simulator run and the Verilator reset
       run
   * - victim pointer bit 2 inverted (top)
     - every run: the victim order check (``tests/victim_order/``), bound in
       ``make revc-traces`` and ``make revc-reads``. The mutated order only
       renumbers the 16 slots, so no port shows it: the traces of C and of
       C with the mutant are equal in all 12 runs.
   * - far footprint read with a zero level weight (partition)
     - ``make revc-reads``: more reads than the rule of zero weights needs
   * - address of bank 2 loaded for every lookup (partition)
     - ``make revc-reads``: lookup addresses that no access uses

``make revc-victim-test`` and ``make revc-reads-test``, in CI, apply the last
three to a copy of C and require their checks to fail.
