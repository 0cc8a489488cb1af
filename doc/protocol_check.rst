Protocol model check
====================

The miss, fill and replay protocol of the texture cache is checked by
exhaustive state search with the Rumur model checker on two Murphi models.
The messages model holds the pipes, the AXI read master and memory, and
checks what each agent may receive. The pipeline model holds one pipe cycle
by cycle from its tag stage to its output skid, because the tag stage reads
the cache state in one cycle and the fills write it many cycles later. Both
run at the smallest size at which requests collide.

Messages model
--------------

A pipe requests one line at a time and waits for its fill. The top takes
each request into a request register of that pipe, grants the AR channel
round robin among the waiting pipes and keeps at most one read outstanding
per pipe, with ARID equal to the pipe number. Memory accepts an AR at any
time, holds one burst per ID and returns the next beat of any outstanding
burst, so bursts of different IDs interleave in every order. Any beat may
carry an error response. The top routes each R beat by RID to the fill port
of that pipe, which always accepts it. A beat carries the identity of its
line and its beat number in place of data.

.. list-table::
   :header-rows: 1

   * - Agent
     - State held
   * - pipe
     - in reset, idle, raising ``miss_valid`` or waiting for its fill, with
       the requested line, the beats received and the OR of their errors
   * - top
     - in reset, a request register per pipe, a read-outstanding flag per
       pipe, the AR register and the round-robin pointer
   * - memory
     - per ID, the burst's line, its next beat and the OR of the errors sent

``rst_n`` may be asserted once, in any state. It resets every agent
together, and memory drops its outstanding bursts as AXI requires. The top
leaves reset first and the pipes follow in any order, because each pipe
synchronizes the reset again. A single reset is enough, since all that is
reachable before it is reachable again after it with no reset left.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - unexpected message
     - an assertion at the receiver fails on a second request from a pipe
       before its ``fill_last``, an AR whose ID is outstanding, an R beat
       whose ID has no read outstanding, and a fill beat at a pipe that is
       in reset or has no request outstanding (which includes a beat after
       RLAST)
   * - ownership
     - every beat that a pipe receives belongs to the line it requested
   * - data
     - every beat is the one memory holds for that line and beat number,
       and the line's error bit equals the OR over the errors that memory
       sent
   * - order
     - beats of a burst arrive in beat order and ``fill_last`` comes with
       the last one
   * - fairness
     - a waiting pipe is passed by the arbiter at most PIPES - 1 times
   * - deadlock
     - the quiescent state, with every pipe idle and nothing requested or
       outstanding, is reachable from every state (a Rumur liveness
       property)
   * - reset
     - each burst records whether it was issued before the reset, and a
       beat delivered after the reset from a burst issued before it fails.
       While the top is in reset it holds no request and no read.

Pipeline model
--------------

One rule of the model is one clock cycle of one pipe, in which every
register is updated from the state before the edge. The inputs of the cycle
are chosen freely: ``pix_ready``, ``miss_ready`` while a request waits, a
fill beat with its error bit once the request is accepted, and a new lookup
whenever the front end advances. A lookup names the lines of its two
texels, which may be the same line.

.. list-table::
   :header-rows: 1

   * - Register
     - Model
   * - tag store
     - 3 slots, each with tag, valid and error bit, and the replacement
       pointer
   * - banks
     - 3 slots of 2 words, each word holding the identity of the line last
       written into it. Texel b reads word b of its line in bank b.
   * - tag stage
     - the lookup, compared with the tag store in every cycle it is held
   * - bank address register
     - the slot of each texel and the OR of their error bits
   * - macro
     - the read it performed and its output per bank, which holds until the
       next access of that bank, read or write
   * - bank output register
     - loaded when the back end advances, held through its clock gate
       otherwise
   * - downstream stage
     - one stage standing for the lerp stages
   * - output skid
     - two entries, one popped in each cycle with ``pix_ready`` high
   * - miss logic
     - idle, requesting or filling, with the requested line, the victim slot
       and the beat count

The back end, every register after the tag stage, advances when the skid
held fewer than two entries at the start of the cycle. The front end
advances with it unless the tag stage holds a miss, in which case bubbles
enter the bank address register and the back end drains. A held read stays
at the SRAM pins, because the macro is enabled only when the back end
advances.

When the tag stage misses, the miss logic is idle and neither the bank
address register nor the macro holds a read, the pipe requests the line of
the lowest missing texel. The victim is the slot under the pointer. It is
retagged and its valid and error bits are cleared when ``miss_valid`` is
raised, and the pointer moves on by one. Fill beat k writes word k of the
victim in every bank and ORs ``fill_err`` into its error bit. The last beat
sets the valid bit, and the lookup is compared again in the next cycle.

Memory holds one bad line. Every fill of it carries an error response on at
least one beat, on any beat or several, and no other line ever does.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - no fill into a referenced slot
     - at each fill beat, neither the bank address register nor the macro
       holds a read of the slot being written
   * - no bank reads and writes together
     - no cycle has both a read enable and a fill beat
   * - data
     - when the bank output register captures, each texel's word holds the
       line that the lookup named and was not overwritten in the macro, and
       the error bit is set exactly when a named line is the bad line
   * - fill bound
     - a lookup sees at most as many fills as it names distinct lines
   * - cache state
     - every word of a valid slot holds the slot's line, no line is tagged
       in two slots, and no request is made for a line that hits
   * - deadlock
     - the empty pipe with idle miss logic is reachable from every state
       (liveness)
   * - DR-6 reachable
     - a cover on a request whose victim holds a line that the lookup in
       the tag stage hit

Size
----

The messages model has 2 pipes, 2 lines and bursts of 2 beats. Two pipes
are the fewest that meet at the arbiter and interleave bursts. Two lines are
the fewest that tell a pipe's own line from another's, and also let both
pipes wait for the same line. Two beats are the fewest at which bursts
interleave, beat order means anything and an error can come on one beat of
a line but not another. The same model is also run with the 4 pipes of the
design, since it finishes in seconds.

The pipeline model has 3 slots, 4 lines, footprints of 2 texels and lines
of 2 beats. A fill can only land under a held read once the pointer comes
back to a slot whose line is still in use, which needs every slot filled and
one more line to miss, so the model has one line more than slots. Three
slots are the fewest that exceed the two lines of a footprint, as the 16
slots of the design exceed its 4 lines, so that a footprint can hit one line
and miss another while a third stays resident. Two texels are the fewest at
which one texel hits and another misses, which DR-6 and the lowest-first
order need. Two beats are the fewest that leave a line partly written. The
skid has its real depth, because its depth decides when a read is held.

At 4 slots and 5 lines the pipeline model also passes, with 1,924,687
states in 734 s, which is past the time limit, so the script keeps 3 slots.

Decisions
---------

Loach-TMU interface (sections Cache and Where requests meet) leaves these
points open. The models take them as follows, and the RTL must do the same.

* The read enable of a bank is the bank address register's valid ANDed
  with the back-end advance. A read held by back-pressure therefore stays
  at the pins and does not read the bank again in every stalled cycle.
* A read counts as waiting while it is in the bank address register or in
  the macro, read but not yet captured by the bank output register. The
  models take a write as replacing the macro output of a read that has not
  been captured, which is the safe reading. The pipeline_macro run shows that a miss that waits only for
  the bank address register delivers a lost word.
* The wait uses registered valids, so a read that leaves the bank address
  register in the same cycle still holds the request back.
* A fill write may share its edge with the capture of the previous read by
  the bank output register, because the macro output changes only after the
  edge.
* The victim is retagged and invalidated when ``miss_valid`` is raised, not
  at the handshake. Its error bit restarts from zero at the request.
* In the messages model a pipe leaves reset only after the top, and memory
  holds one burst per ID. A second AR with an ID that is outstanding is
  therefore treated as an error.

What the models leave out
-------------------------

The messages model abstracts the partition-port skid registers into atomic
handshakes, because they add latency but no ordering. ``m_axi_rready`` is
high whenever the top is out of reset, as the top level ports of Loach-TMU
interface state. Addresses, the level table, data widths and configuration
writes are not modelled.

The pipeline model leaves out reset, configuration writes and their
invalidation, the input skid, the region, clamp and address stages, and the
pairing of the two levels of a fragment with the level lerp holding the
first. Lookups arrive whenever the front end advances. Two texels stand for
four, 3 slots for 16, 2 beats for 16 and one downstream stage for the lerp
stages. Each texel reads a fixed word, and one array of words stands for
every bank because each fill beat writes all banks at the same address.
Data is checked at the bank output register, and the stages after it carry
only valid bits, because they add no hazard of their own. Pixel arithmetic
is out of scope.

Running
-------

``model/murphi/run.sh`` takes the build folder as its argument (by default
``build/murphi``) and needs the Debian package ``rumur`` and a C compiler.
For each run it generates the verifier with ``rumur``, compiles it with
``cc -O2 -mcx16`` and runs it with a limit of 300 s (``MODEL_TIME_LIMIT``).
Variants are made by setting constants of the model. The script exits
non-zero when a model does not build, a run passes the limit, a normal run
finds a violation or leaves a cover unhit, or a fault variant does not fail
with its expected property. Variants run on one thread, so their traces are
the same on every run.

Results
-------

Measured on the 15-core machine with all runs in sequence. Most of the time
of the pipeline run goes to the liveness pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - Expected
     - States
     - Rules fired
     - Time (s)
   * - messages
     - as written
     - pass
     - 378
     - 1,297
     - 0.0
   * - messages_four_pipes
     - PIPES 4
     - pass
     - 205,138
     - 1,190,059
     - 2.4
   * - messages_reset_kept
     - memory keeps bursts over reset
     - R beat with an ID that has no read outstanding
     - 129
     - 271
     - 0.0
   * - pipeline
     - as written
     - pass
     - 263,417
     - 2,843,988
     - 62.4
   * - pipeline_dr1_hold
     - miss ignores the bank address register, ``pix_ready`` low while a
       line is requested, data check off
     - fill writes a slot that a waiting read references
     - 107,764
     - 1,010,173
     - 17.7
   * - pipeline_dr1_release
     - miss ignores the bank address register
     - bank read and write together
     - 7,570
     - 30,050
     - 0.7
   * - pipeline_macro
     - miss ignores the macro
     - lookup read a word that a write overwrote
     - 9,807
     - 48,979
     - 1.0
   * - pipeline_dr6
     - stop at the first DR-6 eviction
     - DR-6 reached
     - 35,905
     - 222,259
     - 3.8

Every run ended as expected. Both models as written hold every property,
reach every cover and are free of deadlock.

Counterexamples
---------------

The lines are called A to D below, and A is the bad line. Cycles count from
the start state, and ``pix_ready`` is low unless stated.

**pipeline_dr1_hold** (design review DR-1, held read). The pointer comes
back to the slot of a line that a held lookup hits.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 1 to 5
     - lookup (A, A) misses, A is filled into slot 0 with an error on beat 1
   * - 6 to 16
     - lookup (B, C) misses twice, B fills slot 1 and C slot 2, the pointer
       returns to slot 0, (B, C) then reads slots 1 and 2
   * - 17, 18
     - lookup (A, A) enters and hits slot 0, lookup (A, D) follows it
   * - 19
     - D misses and is requested into slot 0 while the read of slot 0 is in
       the bank address register, the read enters the macro and the skid
       becomes full
   * - 20, 21
     - the request is accepted and the first beat of D writes slot 0 under
       the held read, which fails

Test ``+test=dr1_hold``, with the RTL assertion that no fill writes a slot
that a pending read references.

**pipeline_dr1_release** (DR-1, release in mid-burst).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 1 to 5
     - A is filled into slot 0
   * - 6 to 11
     - three lookups follow, the last (A, D), so that a read of slot 0 sits
       in the bank address register with the skid full
   * - 12
     - D misses and is requested into slot 1 while that read waits
   * - 13
     - the request is accepted, ``pix_ready`` is high for one cycle and the
       skid has room again
   * - 14
     - the held read enables bank reads in the cycle of D's first fill
       write, which fails

Test ``+test=dr1_release``, with the RTL assertion that no bank sees read
and write enables together.

**pipeline_macro** (DR-1 at the macro output). The miss waits for the bank
address register but not for the macro.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 1 to 5
     - A is filled into slot 0
   * - 6 to 11
     - a lookup (A, A) is read from slot 0 by the macro as the skid fills,
       so its output waits for the bank output register
   * - 12, 13
     - lookup (A, D) misses D, which is requested into slot 1 and accepted
   * - 14
     - the first fill beat writes slot 1 and replaces the macro output,
       ``pix_ready`` is high
   * - 15
     - the bank output register captures the replaced output, which fails

The kit's behavioural SRAM model keeps its output through a write with the
read enable low, so no pixel comparison can show this case in simulation,
and the design takes the safe reading that the silicon may not. The RTL
assertion ``fill_avoids_reads`` covers it: with the miss made to wait only
for the bank address register, the assertion fails in nine of the twelve
bench runs, ``+test=dr1_hold`` and ``+test=dr1_release`` among them, while
every pixel still compares equal.

**pipeline_dr6** (design review DR-6, reached and handled).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 1 to 7
     - A is filled into slot 0 and lookup (A, A) is read
   * - 8 to 18
     - lookup (D, B) misses twice, D fills slot 1 and B slot 2, the pointer
       returns to slot 0
   * - 19, 20
     - lookup (A, C) hits A in slot 0 and misses C, whose request takes
       slot 0 and evicts A
   * - after
     - A now misses and is requested into slot 1, and the pipeline run
       shows that every such lookup completes within two fills

Test ``+test=dr6``, which checks the pixel and the request count.

**messages_reset_kept** (memory that keeps reads across reset). Pipe 0
requests a line, the AR is accepted and ``rst_n`` is asserted. When memory
keeps the burst, its first beat after the release carries an ID with no
read outstanding. The design relies on memory dropping every outstanding
read at reset, as section Reset of Loach-TMU interface requires. Test ``+test=reset``, whose memory
model drops its reads, with the RTL assertion that no fill beat arrives at
a pipe with no request outstanding.
