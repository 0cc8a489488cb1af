Loach-TMU release notes
=======================

Loach-TMU is released as one top level, ``loach_tmu``, around four
instances of the hardened partition ``tmu_pipe``. Seven designs have been
built from that pair: the frozen design, the changed design after the late
change, the 150 MHz grade, revisions B0 and B1, revision C and derivative
D. Each has a sign-off configuration at both levels, fourteen in all, and
each release signs off every configuration that it holds from a clean
checkout. A release is the design at its commit, and the commits after it
add only records and documents.

Every figure here names the run that gave it. The runs are listed in
``runs/runs.rst``, with a record of each, and their figures are kept in
``runs/signoff.csv``, which sign-off's ``record`` check compares.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Design commit
     - Adds
     - Release run
     - ``make signoff``
     - ``make handoff``
   * - 1.0
     - 5b49cdb
     - the frozen design and the changed design
     - R14
     - 30 min, with ``--record``
     - 101 s, 78 files
   * - 1.0.1
     - 1ce0e49
     - the unit's own abstract and timing models in the hand-off, and the
       tops' DRC with the kit's extra rules
     - R15
     - 31 min 14 s, with ``--record``
     - 152 s, 88 files
   * - 1.1
     - b932cb2
     - the 150 MHz grade
     - R17
     - 46 min 48 s, with ``--record``
     - 223 s, 132 files
   * - 1.2
     - 454d814
     - revisions B0 and B1
     - R20
     - 4,114 s
     - 392 s, 223 files; exited non-zero with B0's and B1's slow models
       withheld, which release 1.2.1 mended
   * - 1.2.1
     - 0b86fec
     - buffers at the signal pins of B0's and B1's top
     - R22
     - 4,196 s
     - 301 s, 226 files
   * - 1.3
     - c7db6ab
     - revision C
     - R25
     - 4,764 s
     - 421 s, 272 files
   * - 1.4
     - 439cfa6
     - derivative D
     - R28
     - 6,644 s
     - 582 s, 318 files

Releases 1.0 to 1.1 ran ``make signoff`` with ``--record`` and then
``signoff run --release`` on each configuration. From release 1.2 on,
``make signoff SIGNOFF_ARGS=--release`` does both in one run. Run R17 built
commit 423e820. The commits from there to b932cb2 change make targets,
checks, records and documents but no layout input, and b932cb2 adds the
run's figures to ``runs/signoff.csv`` (run R17).
Release 1.2.1 was rebuilt on a second machine from commit 97b3032, whose
design is that of 0b86fec, with every sign-off figure equal (run R23).

Each release rebuilt the earlier designs from synthesis. Their final DEFs
were byte for byte those of the previous release up to run R22. Run R23
could not compare with R22's DEFs, which were not kept, and wrote the
checksums that runs R25 and R28 matched.

Designs
-------

Frozen design
~~~~~~~~~~~~~

The frozen design is the RTL at its freeze (commit 1576a1e), laid out at
137 MHz as ``tmu_pipe`` on 827.04 x 752.22 um and ``loach_tmu`` on 2364.48
x 1576.26 um (*Loach-TMU specification*, section RTL freeze). Its
configurations are ``tmu_pipe`` and ``loach_tmu``. It was released as 1.0
(run R14), and its figures in the README's targets table come from run R17,
which rebuilt it as R15 had.

Changed design
~~~~~~~~~~~~~~

The changed design is the frozen one with the late change, which widens
the region comparisons of ``tmu_region`` to the range of the provision
(*Loach-TMU specification*, section Late change). The change is made on
the frozen routed partition, with 1,168 cells added, 667 removed and none
moved, and the top keeps its netlist and layout and reads the changed
partition's views (run R10; *Loach-TMU integration notes*, section Late
change). Its configurations are ``tmu_pipe_eco`` and ``loach_tmu_eco``.
It was released with the frozen design as 1.0 (run R14). The changed top
is the drop-in reference for the grade and for revisions B0, B1 and C.

Release 1.0.1 changed no layout. It added the unit's own LEF abstract and
Liberty models to the hand-off, checked against the level (*Loach-TMU
integration notes*, section The block as a hard macro), and ran both tops
against the kit's extra rules (run R15).

150 MHz grade
~~~~~~~~~~~~~

The grade is the changed design with ``clk`` at 6.666 ns, laid out afresh
at both levels as a drop-in for the changed top, with the same outline,
ports, pin shapes and pin order (*Loach-TMU specification*, section
150 MHz grade). Its configurations are ``tmu_pipe_150`` and
``loach_tmu_150``. It met timing as laid out in run R16, with no repair
beyond the flow's own, and was released as 1.1 (run R17).

Revision B0
~~~~~~~~~~~

Revision B0 is the changed design at 137 MHz laid out afresh at both
levels with clusters of spare cells, 36 in the partition and 121 in the
top, each of 12 cells with a scan flop on the clock and in a chain
(*Loach-TMU specification*, section Revision B: spare cells and a
metal-only change). From release 1.2.1 its top also holds a fixed buffer at
the pin of every signal port but ``clk``, 446 in all, so that its timing
model stays within 5 ps of the level with the specification's driving cell
(run R21). Its configurations are ``tmu_pipe_b0`` and ``loach_tmu_b0``. It
was released as 1.2 (runs R18 and R20), and its top with the port buffers
as 1.2.1 (runs R21 and R22).

Revision B1
~~~~~~~~~~~

Revision B1 is B0 with the alpha of every error pixel forced to zero, made
on B0's routed databases in the metal and via layers alone. The change
takes 11 of the partition's spare cells and reroutes 26 nets, adds,
removes, resizes or moves no cell, and changes only Metal1 to Metal4 and
Via1 to Via3 (run R19). B1's top is B0's layout read with B1's partition
views. Its configurations are ``tmu_pipe_b1`` and ``loach_tmu_b1``. It was
released with B0 as 1.2 (run R20), and its top follows B0's port buffers
from 1.2.1 (run R22).

Revision C
~~~~~~~~~~

Revision C is B1's function laid out afresh at both levels with less
power: gated window corners, tag state and miss registers, bank reads only
for texels with a weight, and spare flops behind gates that the workload
seldom opens (*Loach-TMU specification*, section Revision C: power
recovery). It keeps B0's spare clusters and port buffers and is a drop-in
for the changed top. Its port traces equal B1's in every cycle of every
locked bench run. Its configurations are ``tmu_pipe_c`` and
``loach_tmu_c``. It was laid out in run R24 and released as 1.3 (run R25).

C draws 8.50 mW in the partition and 41.21 mW in the unit on the locked
workload, against goals of 10.0 and 48.0 mW and B1's 11.20 and 53.72 mW,
24.1% and 23.3% less than B1 (run R24). By sign-off's classes, in mW (runs
R23 and R24; the *Loach-TMU specification*, section Revision C: power
recovery, breaks it down by unit, gate and bank):

================  ==========  ==========  ==========  ==========
Class             B1 pipe     C pipe      B1 top      C top
================  ==========  ==========  ==========  ==========
clock network     2.120       1.247       2.692       1.655
sequential        4.710       3.037       4.409       3.690
combinational     2.040       2.024       1.830       1.880
macros            2.328       2.187       \-          \-
partitions        \-          \-          44.790      33.982
total             11.198      8.496       53.722      41.207
================  ==========  ==========  ==========  ==========

Derivative D
~~~~~~~~~~~~

Derivative D is C with a 32-line cache in each pipe on four 512 x 32
banks, so the unit still holds 16 macros (*Loach-TMU specification*,
section Derivative D: a 32-line cache on 512 x 32 banks). It is laid out
afresh on its own locked outlines of 954.24 x 907.20 um and
2829.12 x 1886.22 um and has more scan ports, so it is not a drop-in for
the released top (*Loach-TMU integration notes*, section Derivative D).
Its configurations are ``tmu_pipe_d`` and ``loach_tmu_d``. Its RTL was
frozen at commit fac77c1 (run R26), run R27 closed it, and it was released
as 1.4 (run R28).

Both D levels give SIGNOFF PASS at 9.796 mW a partition and 46.768 mW for
the unit, setup +0.247 and +0.849 ns and hold +0.112 and +0.039 ns (run
R27). The partition's spares take D's own tiles, 2.91% of its cells with
every logic cell within 74.1 um of a cluster. On the corrected definition
of the spare reach, every spare flop of both levels lies within 100 um of
a free-clock pin: 23 of the partition's 44
stay on the free clock, and the top's 66 sit three a cluster in the 22
clusters near its registers. Every bank's read path keeps +0.494 ns or
more, with nothing but wire between the macro and its capture flop. An own
errors case puts a lone bad texel under every one of D's 512 (pipe, slot,
bank) places. D's hand-off views and unit timing models (within 2.3, 4.1
and 1.8 ps) join ``make handoff``, and both levels pass sign-off's DRC
with the kit's extra rules (*Loach-TMU specification*, section Closure of
D).

.. image:: images/loach_tmu_d.png
   :width: 800
   :alt: loach_tmu of derivative D routed, with the four partitions in place

The picture is D's routed top, drawn from its merged GDS by ``make
revd-picture``. Each partition holds two banks along its north edge and
two along its south edge, with its logic in the band between them. The
top's own cells sit in the middle of the spine, and its spare clusters
are spread over the spine and the channels.

Status
------

Release 1.4 is the design at commit 439cfa6. From a clean checkout, ``make
signoff SIGNOFF_ARGS=--release`` gave SIGNOFF PASS on all fourteen
configurations with nothing pending in 6,644 s. The twelve earlier final
DEFs equal those of release 1.3 byte for byte, every own check passed on
all seven assemblies, and ``make handoff`` wrote and checked every view of
all seven designs and exited 0 (run R28). ``signoff/pending`` is empty.

Closed are the frozen design and the late change at both levels, the
150 MHz grade, revision B0 with its spare clusters at both levels and its
port buffers, and the hand-off of every view of all seven designs.
Revision B1 is made in metal from B0's spares, held by sign-off's frozen
tables to B0's base layers, pins, outline, the partition's supply grid and
the top's wiring, with no cell added, removed, resized or moved. Flat
timing on sign-off's own extraction passes for all seven assemblies, as do
the drop-in pins and outline of the grade and of B0, and B1's mask list.
Revision C meets its power goals at both levels, its port traces equal
B1's on every locked bench run, its spare flops sit behind quiet gates and
its timing model lies within 3.4 ps. Derivative D is closed with its spare
share, spare flops' reach, read path margin, errors case, hand-off and
extra-rule DRC. Every row of the *Loach-TMU design review* gives its
result. Three of them leave something open: RC-1 the reach of C's spare
flops (section Spare reach of revision C), RC-4 was not exercised (section
Levers that revision C left out), and RD-3 has a listed miss (section
Placed utilization of D's partition).

Open items
----------

None of these items fails sign-off, and each also stands in the document
or run record that it cites.

Mutants that reach no port
~~~~~~~~~~~~~~~~~~~~~~~~~~

Some mutants of each design's sign-off draws cannot change an output:
four in the frozen and changed designs, the grade and B0, and
three in B1, whose partition draw catches every mutant that it keeps
(*Loach-TMU verification*, section Revision B). The draws build the
design flattened and run only the bench of its design description, which
must leave out the checks inside the design, and only those checks see
them. ``make bench``, which CI runs, compiles the checks and catches each
of them (*Loach-TMU verification*, section Mutants). In revision C six
survive: four that the checks inside the design catch, the victim order
among them, and two that change only the bank reads, which ``make
revc-reads`` catches. D's draws leave the same kinds of survivors as C's,
and ``make revd-reads-test`` catches its two power-only mutants (run R26).
No record gives the number of D's other survivors.

Levers that revision C left out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision C leaves some planned levers out: no power recovery by
downsizing, no earlier clock at the SRAMs, the tree builder's settings as
B0's, and the north fill register's wires as B1's. The goals were met
without them, with 1.5 mW and 6.8 mW to spare, and a downsized cell would
take slack that a later metal change needs (*Loach-TMU specification*,
section Revision C: power recovery, which gives each figure). Review row
RC-4 was therefore not exercised.

Setup of C's partition
~~~~~~~~~~~~~~~~~~~~~~

C's partition keeps +0.281 ns of setup, from ``frag_valid`` into the
fragment skid's output gate, a path that C's patch does not change. The
same path kept +0.447 ns in B1's layout (run R24). The partition was laid
out afresh, and the path is met, so nothing was done to widen it.

Timing models of the unbuffered designs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing models of the frozen and changed designs and of the grade are
held to the level within 5 ps only where their inputs are driven by ramps.
With the specification's driving cell they read up to 38 ps less setup and
20 ps more hold at the ``frag_*`` inputs of the 137 MHz designs, and in the
grade up to 31 ps less setup at ``frag_*`` and 16 ps more hold at
``pix_*``. Their ports keep the stock flow's buffers, placed with the
logic, so each pin drives a long wire that the model lumps into the pin
capacitance (*Loach-TMU integration notes*, sections The block as a hard
macro and The 150 MHz grade). Those designs stay as released. B0, B1, C and
D, buffered at their pins, meet the bound with the driving cell too. Every
model covers ``func`` only.

Hold of the grade's partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's partition keeps 12 ps of hold at the fast corner, from a tag
address register into an SRAM address pin. It is met at both levels and
flat, and nothing was done to widen it (run R16).

Hold of B0's and B1's tops
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the port buffers, the hold of B0's and B1's tops at the fast corner
fell from 94 ps to 47 ps. It binds at ``m_axi_rdata[0]`` into
``u_fill_bus.north_q[0]``, whose input buffer and register both sit at the
north end of the spine. It is met at the top and flat, and nothing was
done to widen it (run R21).

Spare reach of revision C
~~~~~~~~~~~~~~~~~~~~~~~~~

The spare flops' clock pins of revision C are not all within the spare
reach of 100 um of a free-clock pin: 9 of 36 in C's partition and 73 of
121 in C's top lie beyond it. In the partition they sit at the north and
south ends, away from the free clock's few sinks, and in the top the free
clock feeds only the spine's own registers and gates (*Loach-TMU
specification*, section Reach of the spare flops' clock pins). C stays as
released. Most free-clock pins that the reach finds, in C and in D, are
clock gates' inputs, which arrive up to 0.8 ns ahead of the registers, so
a change that takes one must allow for that early clock.

Placed utilization of D's partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

D's placed partition holds its cells at 55.9%, under the floorplan check's
own early floor of 56%, which is there to show a short core before
routing. The routed 57.56% meets the specification (run R27). The check
lists the miss (``revd/floorplan_misses.txt``), and CI fails if it
changes.

Hold of D's top and its typical model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

D's top keeps +0.039 ns of hold at the fast corner with the buffer at its
``clk`` pin (+0.049 ns without it), met at the top and flat, and nothing
was done to widen it. The buffer brought the unit's timing models within
the bound, and D's typical model lies 4.1 ps from the level, within 5 ps
but with less room than C's (run R27).

D's errors case
~~~~~~~~~~~~~~~

D's errors case sets its lone bad texels on the near level only, in fresh
blocks read soon after their fill. The far level never carries one, and no
line is held long, reset or put through test mode (*Loach-TMU
verification*, section Known weaknesses).

D's power levers
~~~~~~~~~~~~~~~~

D's planned power levers were not taken, since the goals did not need them
(*Loach-TMU specification*, section Power of D as closed).

Checks not made
~~~~~~~~~~~~~~~

No metal fill or density check is made, and dynamic IR drop and current
density are not checked. Sign-off checks the supply grids' connections and
static drop, and the block's GDS holds no fill (*Loach-TMU integration
notes*, section Not checked).

Building a release
------------------

A release is made from a clean checkout with an empty build folder by
``make signoff SIGNOFF_ARGS=--release`` and then ``make -k handoff``. The
DRC with the kit's extra rules, ``make -j7 drc-extra``, follows on the same
layouts, and its parts have so far been run on their own.

Sign-off
~~~~~~~~

``make signoff`` runs five parts in turn. Each lays out its levels from
synthesis, runs one whole sign-off of each configuration and then the own
checks, and any failure fails the target.

.. list-table::
   :header-rows: 1

   * - Part
     - Designs
     - What it runs besides sign-off
   * - ``signoff-released``
     - frozen, changed
     - the late change applied to the routed partition and the top read
       again with it; scan shift through every chain, four-state reset and
       test-mode capture, flat timing across both levels and the IR split
       on the frozen assembly and, with ``ASSEMBLY=eco``, on the changed
       one
   * - ``signoff-grade``
     - 150 MHz grade
     - the own checks with ``ASSEMBLY=grade``; the drop-in check needs the
       changed top
   * - ``signoff-revb``
     - B0, B1
     - B0's spare clusters and the top's port buffers, B1 made on B0's
       routed databases, the own checks with ``ASSEMBLY=b0`` and ``b1`` and
       B1's mask list
   * - ``signoff-revc``
     - C
     - the own checks with ``ASSEMBLY=c``, C's port traces against B1's on
       every locked bench run, the case of review row RC-3 and the bank
       read count
   * - ``signoff-revd``
     - D
     - the own checks with ``ASSEMBLY=d``, the routed floorplan check, the
       read path margin of every bank (``make
       sram-timing-piped-routed``), the reach of every spare flop (``make
       spare-reach-d``), the list of the partition's flops on the free
       clock (``make spare-free-list``), the pixel comparison with C, the
       bank reads and D's errors case

It took 6,644 s on 15 cores in run R28, against 4,764 s for the twelve
configurations of release 1.3 (run R25). ``SIGNOFF_ARGS=--record`` renews
``runs/signoff.csv`` in place of a release run.

Hand-off
~~~~~~~~

``make handoff`` copies the hand-off views of all seven designs into
``build/handoff``, writes and checks the unit's own abstract and timing
models, checks the abstracts of the grade and of revisions B and C against
the released one, and writes the spare lists and B1's mask lists
(*Loach-TMU integration notes*, section Hand-off). It took 582 s and wrote
318 files of 2,461.9 MB in run R28.

DRC with the kit's extra rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A release of over 10,000 cells leaves the kit's extra rules out of
sign-off's DRC, so ``make -j7 drc-extra`` runs them after ``make
signoff``: the seven tops (``drc-extra-tops``), each with its partitions
as black boxes, and the seven partitions (``drc-extra-pipes``), each
through its own configuration without ``--release``. No release has run
the whole target in one go. Its parts were run one to five at a time,
with these times:

=======================  ====================  =====
Levels                   Time each             Run
=======================  ====================  =====
frozen and changed tops  2,446 s and 2,402 s   R15
grade's top              2,353 s               R17
B0's and B1's tops       2,489 s and 2,600 s   R22
C's top                  2,443 s               R25
D's top                  5,824 s               R27
five earlier partitions  630 s to 642 s        R23
C's partition            900 s                 R25
D's partition            1,334 s               R27
=======================  ====================  =====

Every part passed. Runs R15, R17 and R22 explain the markers of the
minimum Metal4 area that the deck's raw report holds at a partition pin
inside the tops. The later releases rebuilt each of
these layouts byte for byte, except that run R23 could compare R22's
layouts by their sign-off figures alone (section Releases).

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

The test command ``.ci/run`` runs ``make ci``. It took 1,222 s on a clean
clone of commit feb49ba with an empty home folder, with the release run
of R28 beside it. Sign-off's lock, design, bench, coverage and mutant
checks of all twelve configurations built from RTL run five at a time at
the start, the tops first. The changed design's bench runs there as B0's,
whose design files name the same copy and cases, so the late change's own
step runs only the lock and design checks of its two configurations. The
rest is, by design:

* the model's self-test, the freshness of the generated cases, and the
  region unit test at 6, 8, 11 and 12 clip levels;
* sign-off's lock, design, bench, coverage and mutant checks on both
  levels, and the bench again in Verilator with its checks inside the
  design;
* synthesis and layout of ``tmu_pipe`` through global placement, with the
  checks for unconstrained endpoints, constraints that match nothing, macro
  placement and supply connections, and the equivalence proof of the placed
  netlist against the RTL;
* detailed placement of the partition, its timing views, placement of
  ``loach_tmu``, and sign-off's early checks of both levels;
* the floorplan check (``scripts/check_floorplan.py``), and every own check
  on its bad inputs;
* the late change: the patched copy, its region test, the 12-level run of
  review row DR-3 on the frozen and the patched rule, and sign-off's lock,
  design and bench checks of both changed configurations;
* the 150 MHz grade: the grade's partition through global placement with
  its checks and the equivalence proof, both levels placed for sign-off's
  early checks, the floorplan check, and the case comparison of review row
  GR-1 with its bad inputs;
* revision B: B0's partition through global placement with its spare
  clusters, its checks and the equivalence proof, both B0 levels placed for
  sign-off's early checks (B0's top with its port buffers), the floorplan
  check with the spares and the port buffers and its bad inputs, among them
  the released changed top, and the bad inputs of B1's case comparison
  (review row RB-3), of the mask list and of the spare list;
* revision C: sign-off's lock, design, bench, coverage and mutant checks
  of both levels, C's partition through global placement with its spare
  clocks, checks and proof, both levels placed for sign-off's early checks,
  the floorplan check with the spare flops behind quiet gates and its bad
  inputs, the port trace comparison's bad inputs, the case of review row
  RC-3, and the bad inputs of the bank read count and the victim order
  check;
* derivative D: sign-off's lock, design, bench, coverage and mutant checks
  of both levels, D's partition through global placement with its checks
  and proof, both levels placed for sign-off's early checks, the floorplan
  check with its bank rows and its listed miss, the top's floorplan
  generator on its bad inputs, the bench with the checks inside the design
  on D's copy, the case check of review row RD-1 on the real pair and on
  its bad inputs, the pixel comparison's bad inputs, the floorplan check of
  D's spare tiles and of the top's spare clusters with their bad inputs,
  and D's own errors case with its bad inputs.

Other targets
~~~~~~~~~~~~~

``make help`` lists every target. Each level has its stages
(``synth-``, ``floorplan-``, ``gpl-``, ``place-``, ``check-``, ``equiv-``,
``timing-``, ``cts-``, ``grt-``, ``route-``, ``final-``, ``gds-``,
``spef-`` and ``layout-``) with ``pipe`` or ``top`` and, for the grade and
the revisions, ``pipe150``, ``top150``, ``pipeb0``, ``topb0``, ``pipec``,
``topc``, ``piped`` and ``topd``. By design:

=================  ==========================================================
Design             Targets
=================  ==========================================================
changed            ``eco-copy``, ``eco-synth``, ``eco-equiv``, ``eco-pipe``
                   and ``eco-top`` make the late change
150 MHz grade      ``grade-copy`` makes the patched copy, ``grade-cases``
                   compares its cases, ``classes-pipe150`` and
                   ``classes-top150`` give the worst slack by class of path
B1                 ``revb-synth``, ``revb-pipe``, ``revb-top`` and
                   ``mask-list`` make B1 and its mask list, ``revb-cases``
                   compares its cases
C                  ``revc-copy``, ``revc-traces`` (port traces against
                   B1's), ``revc-rc3`` and ``revc-reads``
D                  ``revd-copy``, ``revd-tb``, ``revd-cases``,
                   ``revd-own``, ``revd-pixels``, ``revd-reads``,
                   ``revd-hazards``, ``revd-errors``, ``spare-reach``,
                   ``spare-free-list``, ``sram-timing-piped-routed``,
                   ``floorplan-check-piped``, ``floorplan-check-topd`` and
                   ``revd-picture``, described in ``revd/README.rst``
every design       ``bench`` and ``bench-sim`` run the testbench in
                   Verilator and in the simulator, and ``model`` runs the
                   protocol models (it needs the Debian package ``rumur``)
=================  ==========================================================

All output goes to ``build/``.
