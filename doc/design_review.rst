Loach-TMU design review
=======================

The plan of Loach-TMU was reviewed before design work against the
requirements. Concrete cases were worked through it step by step, its
budgets were recomputed, and only faults that could be shown with a failing
case were reported. The plan was fixed as the table states, and the
*Loach-TMU specification* and the *Loach-TMU interface* describe the fixed
design. A later change to the architecture is reviewed in the same way and
adds rows here.

Faults
------

A row is open until the test or run that covers it is in the repository and
passes. The status names what covers it now.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 25 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-1
     - Pipe 0 holds a hit on a level-2 line at the SRAM pins while
       ``pix_ready`` stays low for 300 cycles. Its level-3 lookup misses, and
       the fill lands in slot 5, which held that level-2 line. The held read
       then returns level-3 texels with ``pix_err`` low. If ``pix_ready``
       rises during the burst, the held read and a fill write meet on one
       single-port bank.
     - serious
     - A pipe raises ``miss_valid`` only when no read waits between its tag
       stage and its bank output registers. Those registers hold their data
       through their clock gates while the fill writes.
     - ``+test=dr1_hold`` (pointer on the held line's slot, ``pix_ready``
       low across the fill, 40 cycles of memory latency) and
       ``+test=dr1_release`` (``pix_ready`` released at R beat 8), against
       the reference model. RTL assertions that no bank has read and write
       enabled together and that no fill writes while any read waits between
       the tag stage and the bank output registers, which implies that no
       fill writes a slot that a pending read uses. ``+test=random`` and
       ``+test=stress`` with random throttling of ``pix_ready``. The
       pipeline model of the *Loach-TMU protocol check*.
     - covered: all named runs pass on the RTL

   * - DR-2
     - The bank address register is loaded at the end of cycle 7, the macro
       samples it at the end of cycle 8, and the bank output register
       captures at the end of cycle 9, not 8. The hit latency is 17 and not
       16, so only one stage can be split within the bound of 18.
     - minor
     - The schedule counts 17 cycles with one below the bound. As built, the
       address computation takes two stages per level and the cycle below
       the bound is still free.
     - ``FIGURE hit_latency_cycles`` of ``+test=workload``, whose latency
       probes must each measure exactly 17, and the locked goal of at most
       18 on the RTL and the netlists.
     - covered: 17 cycles on the RTL and in sign-off's gate-level runs of
       the synthesized and the routed netlists of both levels, each from
       four start states (run R12)

   * - DR-3
     - At 12 clip levels, level 11 is 512 texels and wholly resident. A
       fragment at s = t = 299,500 with LOD 0 lies 0.24 texel above the low
       corner at level 11. The patched range rejects it, every finer level
       then fails the nested rule, and the pixel comes from level 12 with
       weight 0, which draws a blurred cross through the eyepoint. At 11 or
       12 levels, level 10 (1024 texels) rejects the band from low - 0.5 to
       low + 0.5 in the same way.
     - serious
     - A clip level of 1024 texels or fewer always passes the region test,
       in the frozen and in the patched design. The half-texel bounds apply
       only to larger levels.
     - ``tests/region/run.sh`` at ``CLIP_LEVELS`` 6, 8, 11 and 12, on both
       axes at low - 0.5, low, low + 0.5, low + 1023 and low + 1023.5, and
       at 0.25 and 1023.75 texels on the small levels, with the frozen rule
       (``ci-model``) and the patched rule (``make eco-region``).
       ``+test=dr3`` at the built size, on the frozen and the patched
       sources. ``+test=dr3_12``, a top-level run at 12 levels with one
       fragment at the level-11 centre and LOD 0, expecting level-0 texels,
       on the frozen sources (``make dr3-12``) and the patched copy
       (``make eco-dr3``).
     - covered: all named runs pass with both rules and run in CI
       (``ci-model``, ``ci-bench`` and ``ci-eco``); the patched netlist is
       proved equal to the patched RTL (``make eco-equiv``), and the
       changed partition's synthesized and routed netlists pass the
       patched bench in sign-off (run R14)

   * - DR-4
     - A partition of 1010 x 780 um is 1.29:1, not near square. A 1.5:1 die
       with two columns and a 50 um channel forces that shape unless the
       spine widens to 752 um at 1.1:1 or 963 um at 1:1, against 395 um at
       1.29:1.
     - serious
     - The partition is at most 1.1:1, and the spine is about 750 um wide
       on a die of about 2600 x 1750 um. The free area of the spine is left
       empty. As built, the partition is 827.04 x 752.22 um, the die
       2364.48 x 1576.26 um and the spine 690.24 um.
     - ``scripts/check_floorplan.py`` in CI holds the partition to at most
       1.1:1, the die to 1.5:1 and the channels to at most 50 um. The outline
       joins the sign-off limits at RTL freeze.
     - covered: in CI (partition 1.098:1, die 1.4999:1, channels
       49.14 um), and both outlines are goals of the sign-off limits on
       ``die_area_um2`` since RTL freeze, met in run R14

   * - DR-5
     - In test mode the SRAMs are disabled, so their output keeps its
       power-up value, which is unknown in the macro's model. A capture loads
       unknown values into the 128 bank output registers of each partition.
     - minor
     - The SRAM wrapper forces the read data to zero in test mode. The read
       path keeps about 1.3 ns at the slow corner, which covers that gate,
       so the gate needs no stage of its own.
     - ``make xcheck-testmode`` (``scripts/xcheck_testmode.py``), a
       four-state simulation of the routed partition netlist with the kit's
       cell models, one capture cycle in test mode with the SRAM outputs
       unknown, in which all 128 bank output registers must read 0. Sign-off's
       slow-corner timing from the SRAM output to the bank output register.
     - covered: the four-state run passes on the routed netlist, and the
       SRAM read path keeps 0.44 ns at the slow corner on sign-off's
       extraction (run R12)

   * - DR-6
     - A fill for a footprint can evict a line that the same footprint hit
       earlier, so the claim that the lines of one footprint never evict each
       other was wrong.
     - minor
     - Lines filled for one lookup still cannot evict each other, so the
       replay completes. The bound is stated as at most four fills per
       lookup.
     - ``+test=dr6``, with the pointer on a line that the same footprint
       hit, checking the pixel and the request count of the FILLS records.
     - covered: ``+test=dr6`` passes


Later change
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 25 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-7
     - With the banks in pairs side by side on the north and south edges,
       the pair sets a width of 853.28 um and the 1.1:1 limit a height of
       776 um. The measured logic, 235,808 um2 routed, then fills 50.54% of
       the core less the SRAMs, against the 56% target (run R08).
     - serious
     - The four banks form one column at the west edge, two pairs with
       their pins facing a shared channel that also holds the bank output
       registers and the hold buffers; the outline follows from the cells,
       827.04 x 752.22 um.
     - Routed utilization in the area report of ``make layout-pipe``
       (runs R09 and R12); ``scripts/check_floorplan.py`` holds
       orientations, halos and pin sides of the column in CI.
     - covered: 57.67% routed, both levels pass sign-off (runs R09 and R12)

Cases without a fault
---------------------

These cases were worked through the plan without finding a fault: reset in
mid-traffic and the first access after it, configuration packets back to
back and during a miss, AXI error responses and interleaved bursts,
back-pressure on the AR channel, fragment beats with keep 00, 01 and 10,
LOD 0 and LOD of 15 or more, a point outside every clip window, s near 0 and
near 2^20, six clip levels, scan shift against functional mode, texel and
tile addressing, the bank parity mapping, the AXI line addresses, the area
at 56%, the pin and channel track counts, the SRAM read slack, the tag
stage, the top's share of the IR drop and the scan chain lengths.

150 MHz grade
-------------

The plan of the 150 MHz grade and its locked limits were reviewed in the
same way before the grade was laid out, with faults sought against the
budgets, and the plan and the limits were fixed as the table states. The
*Loach-TMU specification*, section 150 MHz grade, describes the grade as
built. The grade changes no pipeline stage, so it needs no further review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 25 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - GR-1
     - A split of the region stage makes an uncontended hit leave at edge
       k+18. The bench takes the expected latency from the generated cases,
       so the grade's own patch would have to change the model and the cases
       that judge the grade. A slip in the model's region stage made in the
       same patch would then pass, such as a lost half-texel margin that
       keeps level 0 at s - low = 1023.6 texels.
     - serious
     - The bench, its cases and the late change's patches are locked, and
       the grade's patches change nothing under ``tb/``. The region stage
       meets 6.666 ns when laid out afresh, so the grade keeps the RTL and
       the latency of 17 cycles. Its only patch sets the clock of the
       design description, and no case changes. A grade that changed the
       latency would change only the model's pipeline depth and the cases
       generated from it.
     - ``make grade-cases``. ``scripts/compare_cases.py`` compares the
       grade's case files with the changed design's record by record and
       fails on any difference but the expected latencies, and
       ``tests/compare_cases/run.py`` shows it failing on a case with one
       texel changed through the model and on 15 other bad inputs. Sign-off's
       bench and gate-level runs of ``tmu_pipe_150`` and ``loach_tmu_150``
       on the grade's RTL and on its synthesized and routed netlists.
     - covered: the cases are equal in all 16 files (14,396 records), the
       comparison's test gives 18 of 18 inputs as expected, and both run in
       CI (``ci-grade``); the twelve runs pass on the RTL and, from four
       start states, on both netlists of both levels, with a latency of 17
       cycles (run R16)

   * - GR-2
     - The locked die area alone admits the released top turned on its side
       (1576.26 x 2364.48 um) or a die of 2400.00 x 1552.92 um, and a
       partition taller than wide. Nothing locked holds the pins.
     - serious
     - The grade's limits hold the width and the height of both outlines to
       within 0.01 um. The top's pins are held by sign-off's ``[frozen]``
       table in ``signoff/loach_tmu_150.toml``, which keeps the ports, pins,
       pin order and outline of the released changed top's routed layout,
       and by the drop-in check of the unit's abstract against the released
       one. The partition's pins may move, because only the grade's own top
       sees them.
     - Sign-off's goals on ``die_width_um`` and ``die_height_um`` at both
       levels, and its frozen check of ``loach_tmu_150``.
       ``scripts/check_dropin.py``, which ``make handoff-grade`` runs before
       the grade's abstract enters the hand-off, compares outline, origin,
       pins, directions, uses, port shapes and obstructions with the
       released abstract. ``tests/dropin/run.py`` shows it failing on a
       moved pin and on 13 other bad abstracts.
     - covered: both goals pass at both levels (827.04 x 752.22 um and
       2364.48 x 1576.26 um) and the frozen check finds no change to ports,
       pins, pin order or outline (run R16). The abstract of R16's top
       equals the released one, with 449 pins, 537 shapes and 7
       obstructions. The drop-in test gives 17 of 17 cases as expected, and
       CI runs it with the own checks' tests (``own-checks-test``).

   * - GR-3
     - If the power workload ran at 7.299 ns, every current of the grade
       would read 8.7% low (1 - 6.666 / 7.299), and a partition drop of
       2.15% would read 1.96% against its share of 2.0%.
     - minor
     - Sign-off runs the power workload at the period of the SDC. The
       grade's design descriptions also give 6.666 ns, so the bench and the
       gate-level runs use the grade's clock as well. The released top's
       drop is 0.06% against its share of 1.0%.
     - Sign-off's power and IR figures of ``tmu_pipe_150`` and
       ``loach_tmu_150``, whose power check compares the workload's clock
       with the period of ``func``.
     - covered: the workload ran ``clk`` at 6.666 ns at both levels (18,070
       ns against 19,788 ns at 7.299 ns); the unit draws 54.31 mW, 11.66 mW
       of it in each partition, and the static drops are 0.020% in the
       partition and 0.070% in the top on VDD, 0.018% and 0.064% on VSS
       (run R16)

   * - GR-4
     - The partition's boundary budget, 30% of the period or 2.0 ns inside
       the partition, is not in the locked limits, so a looser partition
       constraint would show only in flat timing.
     - minor
     - No change. A partition's port budgets follow the implementation and
       stay in the project's configuration as a share of the period. The
       grade's partition constraints place 70% of the period outside every
       signal pin and its sign-off configuration budgets every port the
       same way, so both scale with the clock. Flat timing with extracted
       parasitics across both levels is the check.
     - ``make own-checks ASSEMBLY=grade``, whose flat timing joins the
       routed netlists and sign-off's parasitics of both levels and times
       the assembly in ``func`` and ``shift`` at the slow and the fast
       corner.
     - covered: setup +0.138 ns and hold +0.012 ns over both modes and both
       corners, within 0.014 ns of the levels' own sign-off, on the layouts
       of run R16

   * - GR-5
     - A pair of banks side by side sets a partition width of 853.28 um
       (DR-7), which does not fit the locked width of 827.04 um, so the
       plan's pairs on the north and south edges cannot be the grade's
       start.
     - minor
     - The grade starts from the released floorplan unchanged, with each
       partition's four banks in one column on its outer edge, the logic
       between them and the pin edge, and the top's spine between the two
       columns of partitions.
     - ``make ci-grade-floorplan``, in which ``scripts/check_floorplan.py``
       holds the grade's flow settings and placed databases to the
       outline, the aspect, the bank column with its orientations and
       keep-outs, the pin sides, the channels and the scan chains, with the
       width and height goals of GR-2.
     - covered: every item passes on the placed databases of run R16
       (partition 827.04 x 752.22 um at 1.099:1, banks 0 to 3 at the west
       core edge, die 2364.48 x 1576.26 um, channels 49.14 um), in CI
       (``ci-grade``)

These cases were worked through the grade's plan without finding a fault:
the period (150.015 MHz, 6.446 ns after the setup uncertainty), the SRAM
read with the 5% derate, the region test's miss of about 0.37 ns on the
changed partition's layout, the top's +0.12 ns, the port paths inside the
unit, the fill bus across the boundary, hold at the fast corner, scan shift
and the chain lengths, the throughput, the areas at 56%, the cell ceilings
and the modes and layers of the limits.

The plan expected about 0.7 ns on the SRAM read at 6.666 ns. That figure
takes the released margin of 1.31 ns, which comes before the test-mode gate
and the wire, as slack. The released read path kept 0.44 ns at 7.299 ns
(run R12) and would miss 6.666 ns by about 0.19 ns. Laid out afresh, it
meets 6.666 ns by 0.124 ns (run R16).

Revision B
----------

The plan of revision B and its locked limits were worked through in the
same way before B0 was laid out, and the plan was fixed as the table
states. The *Loach-TMU specification*, section Revision B: spare cells and
a metal-only change, describes both revisions as built. Runs R18 and R19
make and sign off B0 and B1, and run R21 lays out B0's top again with
buffers at its pins (RB-6), which the plan did not foresee.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 25 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - RB-1
     - The plan gives each partition about 40 spare scan flops with tied
       clocks, outside the chains. The floorplan check counts every scan
       flop against the chains, and the shift simulation fails on a scan
       flop in no chain. Stitched with a tied clock, a spare flop never
       shifts.
     - serious
     - The spare flop is a full scan flop, a sink of the clock tree,
       stitched into a chain by location with the other flops, with D tied
       low and reset inactive. A fix that uses it rewires its D, its Q and
       the next scan input.
     - The floorplan check and the scan shift simulation through every
       chain of B0 and B1, both counting the spare flops
       (``make ci-revb-floorplan``, ``make own-checks ASSEMBLY=b0`` and
       ``ASSEMBLY=b1``). ``tests/floorplan/run.py --spares`` shows the
       check failing on seven bad copies of B0's placed layouts, among them
       a spare flop out of its chain and one clocked from its tie.
     - covered: the floorplan check passes on B0's routed layouts (36 of 36
       and 120 of 120 spare flops on chains and sinks of the ``clk``
       tree) and its test gives every case as expected (run R18). The
       shift simulation passes through every chain of B0 and of B1, 4
       chains of 459 flops in the partition, 36 of them spares, and 24
       chains of 316 to 459 flops, 9,873 in all, in the unit (runs R18 and
       R19). Both run in CI or in ``make signoff``.

   * - RB-2
     - The partition's pins alternate between Metal3 and Metal5, so
       ``pix_data[24]``, ``[26]``, ``[28]`` and ``[30]`` are on Metal5. A
       change at the pins must cut those nets and remove their Metal5 and
       Via4 wiring, and a router held below Metal5 cannot reach the pins.
     - serious
     - The site is ahead of the output skid, so no net that reaches a pin
       changes. The target holds the supply grid layers and the top's
       wiring. Metal5 and Via4 change only where a net of the change had
       wiring there in B0, and the ECO stage reports each such shape.
     - The layers of the ``[frozen]`` tables of ``tmu_pipe_b1`` and
       ``loach_tmu_b1``. The mask list from the XOR of the merged GDS
       (``make mask-list``), which ``tests/mask_list/run.py`` shows failing
       on a base layer changed, on TopMetal1 changed and on 10 other bad
       inputs.
     - covered: the frozen checks of ``tmu_pipe_b1`` and ``loach_tmu_b1``
       pass, with TopMetal1 and TopVia1 held in the partition and every
       layer of the top's wiring held (run R19). The mask list gives
       Metal1 to Metal4 and Via1 to Via3 at both levels, the splice removed
       no Metal5 or Via4 shape, and the mask list's test gives 15 of 15
       cases as expected, in CI.

   * - RB-3
     - The planned case check asked only that B1's cases differ in the
       alpha of error pixels and that error pixels exist. A patch that
       zeroes one level's bilinear alpha before the level lerp gives
       lerp(0, alpha, weight), not zero, and passes the check, the bench
       and the equivalence check with the same wrong RTL.
     - serious
     - The case check requires alpha zero in every lane whose error bit is
       set, every other bit and record equal, and at least one such lane
       with a non-zero alpha in the changed design.
     - The case comparison (``scripts/compare_cases.py --rule
       alpha-on-error`` through ``make revb-cases``).
       ``tests/compare_alpha/run.py`` shows it failing on R changed on an
       error pixel, on alpha changed on a pixel without the error bit, on a
       non-zero alpha on an error pixel, on cases with no such lane and on
       13 other bad inputs.
     - covered: the comparison passes on 16 files (14,396 records), in
       which 830 of the 960 error lanes have their alpha cleared, and the
       test gives 19 of 19 inputs as expected (run R19). Both run in CI
       (``ci-revb``).

   * - RB-4
     - If the RTL gates alpha at the pins and the ECO ahead of the skid,
       the skid's registers load different values, and the register by
       register equivalence check fails whenever ``pixel_err`` and an alpha
       bit are both 1.
     - minor
     - The site is fixed ahead of ``u_pix_skid``, and the RTL, model and
       case patches are written at that site.
     - Sign-off's equivalence check of B1's final partition netlist
       against the patched RTL.
     - covered: the equivalence check of ``tmu_pipe_b1`` passes (run R19)

   * - RB-5
     - With one AND2 and one MUX2 a cluster, eight alpha bits need about
       four clusters up to about 200 um from the output register, and a
       gate at the pins would add about 0.9 ns against about 1.0 ns of
       slack on a partition output.
     - minor
     - With the site ahead of the skid, the path runs from register to
       register with nearly a whole period of slack. The cells of a
       cluster are derived in the specification.
     - The worst path through the new gates in B1's partition sign-off,
       recorded with the spares used and their distances
       (``build/tmu_pipe_b1/timing.rpt`` and
       ``build/tmu_pipe_b1/step/spares_used.txt``).
     - covered: the eight bits use 11 spare cells of six clusters, the
       farthest gate 178 um from its register and loads. Through the new
       gates setup keeps +5.043 ns and hold +0.233 ns on the flow's
       extraction, and the slack check of ``tmu_pipe_b1`` passes (run R19).
   * - RB-6
     - Found by the hand-off of run R20, not in the plan: B0's top took the
       stock flow's port buffers, which global placement pulled into the
       spine, so each ``frag_*`` pin drove up to 1,064 um of wire to its
       first cell. The unit model lumps that wire into the pin's
       capacitance, and the slow model read the ``frag_*`` input hold
       6.0 ps below the level with ramps (bound 5 ps) and 30 ps apart with
       the driving cell, so B0's and B1's slow models were withheld.
     - major
     - A flow step of B0's top fixes one buffer within 100 um of the pin of
       every signal port but ``clk``, as the port's only load or driver,
       before global placement, and B1's top is made again on it. The
       specification derives the bound from the free rows at each pin
       group.
     - The floorplan check's port buffer rows on B0's placed top, seen to
       fail on the released changed top and on three bad copies of B0's;
       the unit model check of ``make handoff-b0`` and ``handoff-b1`` at
       every corner, with the driving cell bound too (``--bind-driven``).
     - covered: 446 buffers, the farthest 60.3 um from its pin; the models
       of B0 and B1 within 4.1 ps of the level at every corner, with ramps
       and with the driving cell, and both hand-offs complete (run R21).

These cases were worked through revision B without finding a fault. A MUX2
with A1 on the tie and S on the control gives zero exactly when the error
bit is set, and an AND2 behind its cluster's inverter gives the same. The
alpha and the error bit come from the same register stage, so a pixel held
by back-pressure keeps its own error bit. Lanes whose keep bit is clear
never come from a pipe, and the pixels of the testmode case are zero
already. Scan shift through the alpha registers is unchanged, because
their scan loads stay ungated. A spare flop's unknown value after power-up
reaches only the scan path and becomes 0 at the first functional edge. The
control's fanout would be 11 against the limit of 8 in the kit's Liberty,
and the spare buffer brings it to 4. Hold on the new paths at the fast
corner, B1's abstract and top DEF against B0's, and the spares' leakage
against the partition's were worked through as well.

Revision C
----------

The plan of revision C and its locked limits were worked through before
any change was made, and the plan was fixed as the table states. The
*Loach-TMU specification*, section Revision C: power recovery, describes
the revision as built, with B1's power table and C's beside it. Run R24
lays out and signs off C at both levels, and run R25 is the release.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 25 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - RC-1
     - A spare clock gate per cluster was booked at about 1 mW. A spare
       scan flop's clock pin costs 25.2 fJ a cycle at the typical corner,
       and an ``sg13g2_slgcp_1`` with its enable low costs 21.7 fJ on its
       own clock pin, which is paid while gated. Over 265 clusters the gain
       is about 0.12 mW for 265 more cells, against 5.72 mW needed for the
       unit.
     - serious
     - No spare gate. Each spare flop is a sink of the nearest functional
       gate that the workload opens on fewer than one cycle in a hundred
       (``SPARE_CLOCK_GATES``), and still shifts, because that gate's test
       enable is ``scan_en``. A metal change that uses the flop moves its
       clock pin to a free-clock leaf within reach. The other levers carry
       the goal.
     - B1's and C's power tables by class and unit; the floorplan check
       holding each spare flop behind a listed gate, seen to fail on B0's
       placement and on a spare flop put back on the clock net
       (``tests/floorplan/gated_spares.py``); the shift simulation through
       every chain of C; sign-off's ``power_mw`` goals; the reach from
       each spare flop's clock pin to the free clock on the routed levels
       (``make spare-reach``).
     - power covered, reach open: the spare flops fall from 0.218 mW to
       0.006 mW in the partition and from 0.722 mW to 0.009 mW in the top;
       36 and 121 spare flops behind listed gates; every chain of C shifts,
       4 of 460 flops in the partition and 24 of 316 to 460, 9,890 in all,
       in the unit (run R24). On the corrected definition of the reach,
       the clock pins of 9 of the partition's 36 spare flops (up to
       318.19 um) and of 73 of the top's 121 (up to 865.45 um) lie beyond
       the spare reach of 100 um from a free-clock pin, so a metal change
       on those flops needs a longer clock wire (run R27; *Loach-TMU
       specification*, section Reach of the spare flops' clock pins). Run
       R26's looser definition gave 4 and 60.
   * - RC-2
     - Gating every register group that can hold raises power where a
       stage loads every cycle. At e = 1 each new gate adds about 5 uW,
       and at e = 0.5 a group of fewer than three flops loses.
     - minor
     - A group is gated only where n x 25.2 x (1 - e) exceeds 21.7 + 15 e
       fJ at its measured enable e.
     - The measured enables of C's new gates in C's power table.
     - covered: the four new gates pass the rule with margins from 71 fJ
       (the miss beat count, 4 flops at e = 0.069) to 5,289 fJ (the window
       corners, 212 flops at e = 0.006) a cycle. The victim pointer and
       fill slot moved to the existing request gate, which adds no gate
       (run R24).
   * - RC-3
     - A line filled with an error response holds the u + 1 texels of a
       pixel whose u fraction is zero, and its u texels are in a clean
       line. If C took the error bit from the texels it reads, it would give
       ``pix_err`` 0 and a non-zero alpha, which breaks cycle-equivalence
       at the pixel port.
     - minor
     - ``pix_err`` stays the OR of the error bits of every line that the
       pixel's tag lookups touch, whatever the weights. Only the bank
       reads follow the weights.
     - The own case of that footprint (``make revc-rc3``), requiring the
       error bit and a zero alpha, seen to fail on a copy expecting a
       non-zero alpha and on the changed design's copy; the port trace
       comparison against B1.
     - covered: the case passes on B1 and on C, and fails on both bad
       inputs; a scratch copy of C that took the error from the read
       texels alone failed the case, the locked bench and the trace
       comparison (run R24).
   * - RC-4
     - Recovery to a 0.10 ns margin spends the slack that a later metal
       change needs, which a spare gate 100 to 200 um away costs at 0.2 to
       0.3 ns at the slow corner.
     - minor
     - A recovery keeps at least 0.4 ns of setup slack on every path that
       it changes, and on the SRAM read path when the macros are clocked
       early.
     - C's worst paths in its run record; sign-off's setup at the slow
       corner.
     - not exercised: C met its goals without power recovery by sizing and
       without an earlier macro clock, so no path was changed by either
       (run R24). The figures left on the table are in the specification.
   * - RC-5
     - Beat 1 carries keep 11 with lane 1 0x80FF00FF, and beat 2 keep 01.
       B1 gives lane 1 of beat 2 as zero. Holding the egress lanes would
       give 0x80FF00FF in a transfer, and a trace check that compared
       payloads on idle cycles would fail on values that C holds on purpose.
     - minor
     - The rule that a wire toggles only with a transfer applies inside
       the unit, and the ports keep B1's values. The trace comparison
       checks valid and ready every cycle and the payload of every cycle
       whose valid is high.
     - The port trace comparison of C against B1 on every locked bench run
       (``make revc-traces``), seen to fail on a transfer a cycle late
       (``make revc-traces-test``).
     - covered: all 12 runs equal at the ports; the comparison fails on a
       delayed transfer and a changed payload bit on each of the four
       interfaces and passes where only idle payloads differ (run R24).
       C's top keeps B1's RTL, so its egress lanes are B1's.

These cases were worked through revision C without finding a fault. A
lerp weight of 256 makes the even texel unused as a weight of 0 makes the
odd one unused, since the address stage turns the weight towards the odd
texel. A bank left unread keeps its last output word, or an unknown one
after power-up, so its capture takes zero, which the zero weight removes
exactly. The window corners keep their asynchronous reset on the gated
clock. A configuration packet arrives only with the pipe empty, so the
gated window corners and tag state load exactly when B1's load enables
did. The tag state gate opens on a request, a fill write or a
configuration packet, the only events that change a valid or error bit.

Derivative D
------------

The plan of derivative D and its locked limits were worked through before
D was laid out, and the plan was fixed as the table states. The
*Loach-TMU specification*, section Derivative D: a 32-line cache on
512 x 32 banks, describes the derivative. Run R26 lays out and signs off D
at both levels, and each row stays open until its test or run is recorded
there.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 25 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - RD-1
     - The locked cases count each pipe's line fills, and the DR-6 case puts
       the round-robin pointer on a line that the same footprint hit after
       16 fills. In D the same 16 fills leave the pointer on an empty slot
       16, so the replay sends no second request, D makes one read fewer
       than the case expects and the bench fails. The DR-1 hold and release
       cases lose their hazard in the same way.
     - serious
     - D's patch sets the model to 32 slots and regenerates the cases from
       it, with enough leading fills in the DR-1 and DR-6 cases to wrap the
       32-slot pointer. D's cases may differ from C's only in the fill
       counts, those leading fills and the expected latency.
     - The locked bench on D's copy with D's cases (``make revd-tb``), whose
       internal checks show DR-1 and DR-6 reaching their hazards; the case
       check (``make revd-cases``), seen to fail on cases that differ
       elsewhere (``make revd-cases-test``).
     - covered: 12 of 12 locked runs pass on D's copy with the internal
       checks; the hazard monitor (``make revd-hazards``) counts 8 fills into
       a held read's slot in each DR-1 episode and 4 a pipe into a slot that
       the same lookup hit in DR-6, as the model does, and fails on C's cases;
       the case check passes on the real pair and 22 bad inputs fail (run
       R26).
   * - RD-2
     - If the 32-line compare takes the spare cycle, hit latency is 18, but
       every latency probe of the locked bench requires exactly 17 and the
       fill probes come one cycle later than the cases expect. A registered
       hit vector held across a fill would also read an evicted line as
       the new one.
     - serious
     - The model's depth and the cases' expected latency change in D's
       patch, which the case check of RD-1 covers, and every lookup held in
       either tag cycle compares again after each fill.
     - The locked bench's latency probes on D (``make revd-tb``); the DR-6
       case through a split tag stage, if one is built.
     - covered: the tag stage fits one cycle (+4.178 ns synthesized, +1.08 ns
       placed with ideal clocks), so the hit latency stays 17 and no spare
       cycle is taken; the latency probes pass on D (run R26).
   * - RD-3
     - C's column of four banks with two capture channels is
       4 x 191.34 + 2 x 128.52 + 12.50 = 1,034.9 um tall with the
       512 x 32 macro. A square core of that height leaves 752,137 um2
       beside the banks, 38.6% for the plan's 290,000 um2 of cells.
     - serious
     - The banks sit in two rows, 0 and 1 on the north edge with their pins
       facing south and 2 and 3 on the south edge with their pins facing
       north, pushed to the west edge (853.28 um wide), with the capture
       bands along the pin rows and the lerp array and front end between
       them.
     - D's floorplan check with its bank rows, utilization and aspect
       (``make floorplan-check-piped`` and ``make
       floorplan-check-piped-routed``); congestion and timing of D's placed
       and routed partition.
     - covered, with one listed miss: the bank rows, aspect 1.052 and
       utilization pass on the placed and routed partition; global route ends
       without overflow and both levels sign off; the placed partition misses
       the spare share (3.23% against 2 to 3%), which
       ``revd/floorplan_misses.txt`` lists (run R26); run R27 closes the
       share on D's own tiles (RD-11) and lists the placed utilization of
       55.9% instead.
   * - RD-4
     - The 512 x 32 macro takes 36.0 pJ a read and 42.3 pJ a write at the
       typical corner, against 26.0 and 33.4 pJ. At C's bank activity the
       four banks draw about 2.97 mW instead of 2.19 mW, and the partition
       comes to about 9.9 mW against its goal of 10.0 mW before its larger
       tree.
     - serious
     - The estimate is computed from the Liberty and C's power tables
       (``scripts/sram_budget.py``). C's omitted levers are planned: tree
       settings from each level's sink spread, downsizing with the 0.4 ns
       margin, the hold cells removed by the early macro clock, and a
       skipped read of a repeated word if its measured rate pays.
     - D's power tables by class, unit and bank beside C's; sign-off's
       ``power_mw`` goals at both levels.
     - covered: sign-off gives 9.318 mW a partition and 44.916 mW for the unit
       against 10.0 and 48.0 mW, and the power tables of C and D stand side by
       side; of the planned levers only the early macro clock was taken, and
       the others were not needed for the goals (run R26).
   * - RD-5
     - C has 4 x 460 flops in a partition. D adds 448 tag, valid and error
       flops, a few pointer and address bits and about 8 spares, about
       2,300 flops or 575 a chain with four chains, under 600 but without
       room for a later change.
     - minor
     - Five chains of about 460 flops in a partition, ``scan_in[4:0]`` and
       ``scan_out[4:0]``, and 28 chains at the top's pins.
     - The floorplan check's chain lengths and the shift simulation through
       every chain of D.
     - covered: five chains of 461 to 462 flops a partition and 28 at the
       top's pins, 323 to 462 flops, every one shifted by the simulation of
       D's assembly (run R26).
   * - RD-6
     - The plan sized the core to 56% of the core less the SRAM area and
       the halos, while the specification's utilization is the cell area
       over the core less the SRAM area only. Sized the plan's way, the
       routed partition would fall under 56% on the specification's
       measure.
     - minor
     - Utilization is the cell area over the core area less the SRAM area,
       at least 56% as routed, and the outline is sized for 58% on that
       measure.
     - The floorplan check's utilization of D's routed partition (``make
       floorplan-check-piped-routed``).
     - covered: the routed partition holds its cells at 57.74% of the core
       less the SRAM area (run R26).
   * - RD-7
     - With the test-mode mask behind the capture register, a capture cycle
       in test mode loads the disabled macro's unknown word into 128 flops,
       which DR-5's check forbids. With the mask on the gate alone, flops
       without reset keep an unknown power-up value, and the locked
       test-mode run requires zero pixels. A zero-weight texel from such a
       flop also gives an unknown product in simulation.
     - minor
     - The test-mode mask and the skip of an unread bank both act on the
       capture gate's enable, and the capture flops reset to zero.
     - The test-mode unknown check of DR-5 on D, requiring the capture
       flops to keep their value through a test-mode capture; the locked
       test-mode run and the four-state simulation after reset on D.
     - covered: the 128 capture flops keep their value through a test-mode
       capture with the macros' outputs unknown (``xcheck_testmode`` with
       ``--expect keep``); the locked test-mode run passes and the reset
       simulation of the RTL, synthesized and final netlists settles every
       control output (run R26).
   * - RD-8
     - Pipe 0 fills line A with one SLVERR beat, and a later read of A
       would answer OKAY. After 16 more fills C has evicted A and reads it
       again, so its next pixel on A is clean, while D still holds A with
       its error bit and gives ``pix_err`` and a zero alpha. The bench's
       memory answers an address the same way every time and cannot show
       this.
     - minor
     - A line keeps its error bit until it is replaced, and D equals C only
       where every read of a line gets the same answer. The specification
       and the interface say so.
     - The pixel comparison of D against C on every locked bench run
       (``make revd-pixels``) and D's own cases (``make revd-own``).
     - covered: D's pixels equal C's on all 12 locked runs, on both case sets,
       and on both own cases, whose reads show the cache's size (own_reuse 24
       against C's 72 a pipe, own_wrap 53 against 85); the specification and
       the interface state the condition (run R26).
   * - RD-9
     - In the top, ``spare_c17r04_flop`` counted as 33.17 um in reach
       through a pin on the net into a partition's ``clk`` pin. That net
       arrives about 0.8 to 0.9 ns at the slow corner against about 1.9 ns
       at the top's registers, so a flop moved onto it would be clocked
       about 1 ns early. The ``clk`` port counted too. Without such pins
       only 69 of the top's 180 spare flops were in reach.
     - serious
     - A free-clock pin is a clock pin of the level's own register or clock
       gate on the free clock. The partitions' ``clk`` nets and the port
       net never count. A top cluster takes three flops if its site lies
       within 75 um of a top register's clock pin and none otherwise, and
       the specification states the count.
     - The reach measure on this definition with a bad input for each
       excluded net kind, printing each chosen net's arrival against the
       registers at both corners (``make spare-reach``,
       ``spare-reach-test``); the top's spare flop count in the
       specification.
     - covered: each excluded kind drops a flop out of reach in the test;
       on R26's top the measure gives 60 of 180 in reach and
       ``spare_c17r04_flop`` at 312.25 um; D's top as closed holds 66
       flops in 22 of its 180 clusters, all in reach, the farthest at
       73.82 um, the chosen pins -0.740 to +0.001 ns from the registers'
       median at the slow corner (run R27).
   * - RD-10
     - In the partition, ``spare_c01r02_flop`` was 68.09 um from
       ``sram_clock_trim_2/X`` on bank 2's ``A_CLK`` net, and two more
       flops counted pins on ``sram_clock_branch_2``. Those nets run 0.50
       to 0.59 ns early. The measure also followed inverting leaves
       without tracking phase.
     - serious
     - The macros' clock nets and nets of the opposite phase never count.
       The partition's choice between a gate's branch and the free clock is
       made on the routed tree with the bank clocks in place, and power is
       measured again.
     - The reach measure as in RD-9 with bad inputs for an early net and an
       inverted net; D's partition power on the new rule.
     - covered: both bad inputs drop the flop out of reach; on R26's
       partition the measure gives 27 of 49 in reach and
       ``spare_c01r02_flop`` at 238.74 um; D's partition as closed keeps 23
       of its 44 spare flops on the free clock, listed in
       ``flow/tmu_pipe_d/spare_free_flops.txt`` and written again equal
       from the routed partition, all 44 in reach, the farthest at
       74.55 um, at 9.796 mW (run R27).
   * - RD-11
     - The flow's spare step already skips tiles over the banks, so tiling
       the standard-cell area at 105 um still gave 49 clusters and 3.23%.
       At 107 um the top row of the 437 um band kept 21.3 um, was dropped,
       and left 41 clusters with a logic cell 92 um away.
     - minor
     - D's own tiles: eight columns of 118.08 um across the core, five
       rows of 87.39 um across the band between the bank rows and two rows
       of 115.67 um across each end of the strip beside the banks, 44
       clusters, with the placed and routed utilization worked out before
       the choice.
     - The floorplan check on D's placed and routed partition, with the
       listed miss of the spare share removed.
     - covered: 44 clusters, 528 of 18,175 cells at global placement
       (2.91%) and of 18,158 routed (2.91%), the farthest logic cell
       74.1 um from a cluster; the placed utilization of 55.9% falls under
       the check's early floor of 56% while the routed 57.56% meets the
       specification, and stays a listed miss (run R27).
   * - RD-12
     - The plan booked the SRAM input delay cells as a power lever, but the
       early macro clock had already taken them from 264 to 149, 0.028 mW
       a partition, and the rest hold ``A_ADDR`` at the fast corner.
     - minor
     - The lever is dropped. The tree's settings and downsizing carry any
       overrun, each with its expected gain.
     - D's power table by class after closure.
     - covered: no lever was needed, the partition at 9.796 mW and the
       unit at 46.768 mW under their goals of 10.0 and 48.0 mW; the
       partition's power by class stands in the specification, section
       Closure of D (run R27).

These cases were worked through derivative D without finding a fault: the
macro sizes and the 9-bit bank address {slot, quad}, the 26-bit tag at six
clip levels, misses and fills over 32 slots with the bound of four fills,
configuration packets invalidating one level's lines, reset, AXI error
marking and RID routing, the cell count against its ceiling, the top at
1.5:1 with channels under 50 um, the macro's pulse width at 7.299 ns, and
the IR drop with the larger banks. The read path, the paths into the
macro's inputs, hold at the SRAM inputs and at the capture flops with the
early macro clock were recomputed from the Liberty, as the specification
gives them.
