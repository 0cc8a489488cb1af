Runs
====

Each row is one run of the flow or of sign-off that decided something. Slack
is in ns at placement with ideal clocks, setup at the slow corner and hold
at the fast corner, with scan flops, clock gates, 5% derates and 0.22 ns
setup uncertainty, and ``scan_en`` held low (function). Hold is not repaired
before the clock tree. Area is the placed standard-cell area of the level
alone. A dash marks a figure that the stage does not give yet.

Rows of a sign-off run give its slack on extracted parasitics with
propagated clocks, setup at the slow corner and hold at the fast one in
``func``. Their overflow is that of global route, in tracks over the
adjusted capacity, DRC counts the deck's markers, and area is the routed
standard-cell area of the level without filler cells.

=====  =======  =========  =========  ======  =====  ======  ========  =====  ==========  ======================
Run    Commit   Level      Stage      WNS     TNS    Hold    Overflow  DRC    Area (um2)  Decided
=====  =======  =========  =========  ======  =====  ======  ========  =====  ==========  ======================
R01    before   tmu_pipe   placement  +0.524  0      -0.48   \-        \-     222,484     outline too large
       1694af1
R02    1694af1  both       synthesis  \-      \-     \-      \-        \-     \-          ``CLIP_LEVELS`` = 6
R03    40964e4  tmu_pipe   placement  +0.667  0      -0.47   \-        \-     233,452     trial placement met
R03    40964e4  loach_tmu  placement  +1.178  0      +0.14   \-        \-     \-          trial placement met
R05    7759a7f  both       CI         \-      \-     \-      \-        \-     \-          CI passes, 4 min 24 s
R06    after    tmu_pipe   sign-off   +0.406  0      +0.078  0         0      237,262     ``scan_out`` buffered,
       7759a7f                                                                            PASS
R07    after    loach_tmu  sign-off   +0.773  0      +0.054  44        0      217,688     ARADDR allowed,
       df52bd8                                                                            ``scan_in`` buffered,
                                                                                          gatesim check fixed in
                                                                                          RTL
R08    after    tmu_pipe   sign-off   +0.372  0      +0.070  0         0      235,808     PASS, utilization
       1576a1e                                                                            50.54%
R08    after    loach_tmu  sign-off   +0.572  0      +0.054  31        0      217,962     PASS, ``make signoff``
       1576a1e                                                                            in 20 min 20 s
R09    after    tmu_pipe   sign-off   +0.366  0      +0.054  10        0      236,888     bank column, PASS,
       ab21a5f                                                                            utilization 57.67%
R09    after    loach_tmu  sign-off   +0.646  0      +0.052  \-        0      220,203     PASS
       ab21a5f
R10    70df683  tmu_pipe   sign-off   +0.258  0      +0.051  \-        0      241,651     late change on the
                                                                                          routed partition, PASS
R10    70df683  loach_tmu  sign-off   +0.755  0      +0.062  \-        0      220,125     changed partition in
                                                                                          the frozen top, PASS
R11    a10a541  both       flat       +0.366  0      +0.052  \-        \-     \-          sign-off's outputs,
                                                                                          top's own port
                                                                                          reference
R12    8ee76c8  tmu_pipe   sign-off   +0.366  0      +0.054  \-        0      236,888     rebuilt on a new
                                                                                          machine, PASS
R12    8ee76c8  loach_tmu  sign-off   +0.646  0      +0.052  \-        0      220,203     PASS, ``make signoff``
                                                                                          in 17 min
R13    8b9d7a5  tmu_pipe   sign-off   +0.366  0      +0.054  \-        0      236,888     views from corrected
                                                                                          extraction
R13    8b9d7a5  loach_tmu  sign-off   +0.755  0      +0.062  \-        0      220,125     signals on Metal5 and
                                                                                          below, DRC clean
R14    5b49cdb  tmu_pipe   release    +0.366  0      +0.054  \-        0      236,888     release 1.0, PASS
R14    5b49cdb  loach_tmu  release    +0.755  0      +0.062  \-        0      220,125     release 1.0, PASS
R14    5b49cdb  pipe eco   release    +0.258  0      +0.051  \-        0      241,651     late change, PASS
R14    5b49cdb  top eco    release    +0.755  0      +0.062  \-        0      220,125     late change, PASS;
                                                                                          CI 311 s
R15    1ce0e49  tmu_pipe   release    +0.366  0      +0.054  \-        0      236,888     release 1.0.1, PASS
R15    1ce0e49  loach_tmu  release    +0.755  0      +0.062  \-        0      220,125     release 1.0.1, PASS;
                                                                                          extra rules clean
R15    1ce0e49  pipe eco   release    +0.258  0      +0.051  \-        0      241,651     release 1.0.1, PASS
R15    1ce0e49  top eco    release    +0.755  0      +0.062  \-        0      220,125     release 1.0.1, PASS;
                                                                                          extra rules clean
R16    47dccf9  pipe 150   sign-off   +0.124  0      +0.012  \-        0      240,891     150 MHz grade met
                                                                                          as laid out, no fix;
                                                                                          no run-table row yet
R16    47dccf9  top 150    sign-off   +0.485  0      +0.080  \-        0      219,368     drop-in held; flat
                                                                                          +0.138/+0.012
R17    b932cb2  tmu_pipe   release    +0.366  0      +0.054  \-        0      236,888     release 1.1, PASS
R17    b932cb2  loach_tmu  release    +0.755  0      +0.062  \-        0      220,125     release 1.1, PASS
R17    b932cb2  pipe eco   release    +0.258  0      +0.051  \-        0      241,651     release 1.1, PASS
R17    b932cb2  top eco    release    +0.755  0      +0.062  \-        0      220,125     release 1.1, PASS
R17    b932cb2  pipe 150   release    +0.124  0      +0.012  \-        0      240,891     release 1.1, PASS
R17    b932cb2  top 150    release    +0.485  0      +0.080  \-        0      219,368     release 1.1, PASS;
                                                                                          extra rules clean
R18    27bffbe  pipe b0    sign-off   +0.456  0      +0.001  \-        0      246,599     trial: 36 clusters,
                                                                                          hold on an SRAM address
R18    27bffbe  top b0     sign-off   +0.679  0      +0.072  \-        0      236,799     trial: channels bare
R18    17a2f72  pipe b0    sign-off   +0.443  0      +0.098  \-        0      249,652     hold margin 0.15 ns,
                                                                                          PASS
R18    17a2f72  top b0     sign-off   +0.709  0      +0.094  \-        0      244,251     120 clusters, PASS;
                                                                                          flat +0.477/+0.094
R19    17a2f72  pipe b1    sign-off   +0.443  0      +0.098  \-        0      249,652     metal only, 11 spares,
                                                                                          PASS
R19    17a2f72  top b1     sign-off   +0.709  0      +0.094  \-        0      244,251     B0's top, PASS
R20    454d814  all ten    release    \-      0      \-      \-        0      \-          release 1.2, PASS on
                                                                                          all ten; layouts as
                                                                                          R17, R18, R19
R21    5c6f473  top b0     placement  +0.532  0      +0.125  \-        \-     \-          port buffers; edge
       before                                                                             tile of the east
                                                                                          channel needs a cluster
R21    0b86fec  top b0     sign-off   +0.927  0      +0.047  \-        0      243,228     port buffers, PASS;
                                                                                          models within 5 ps
                                                                                          with the driving cell
R21    0b86fec  top b1     sign-off   +0.927  0      +0.047  \-        0      243,228     B0's top, PASS
R22    0b86fec  all ten    release    \-      0      \-      \-        0      \-          release 1.2.1, PASS on
                                                                                          all ten; handoff
                                                                                          complete
R23    97b3032  all ten    release    \-      0      \-      \-        0      \-          1.2.1 rebuilt on a
                                                                                          second machine, figures
                                                                                          equal; partitions pass
                                                                                          the extra rules
R24    fd9387a  pipe c     sign-off   +0.281  0      +0.108  \-        0      249,641     revision C, 8.50 mW,
                                                                                          PASS after --record
R24    fd9387a  top c      sign-off   +0.578  0      +0.072  \-        0      242,741     41.13 mW; its model
                                                                                          7.5 ps from the level
R24    bfcc4d0  top c      sign-off   +0.480  0      +0.074  \-        0      242,473     buffer tree, model
                                                                                          3.4 ps, 41.21 mW, PASS
R25    c7db6ab  all 12     release    \-      0      \-      \-        0      \-          release 1.3, PASS on
                                                                                          all twelve; ten DEFs
                                                                                          equal R23; handoff
                                                                                          complete
R26    fac77c1  pipe d     synthesis  \-      \-     \-      \-        \-     \-          D's RTL, 13,874 cells,
                                                                                          tag stage +4.178
R26    3ca1f73  pipe d     sign-off   +0.212  0      +0.098  0         0      304,877     trial, far spares on
                                                                                          the free clock, PASS
R26    56c7fc0  top d      sign-off   +0.898  0      +0.045  \-        0      255,834     trial, 48.949 mW over
                                                                                          the goal
R26    eb58d9b  pipe d     sign-off   +0.167  0      +0.126  0         0      306,596     spares on gates,
                                                                                          repair margin, PASS
R26    eb58d9b  top d      sign-off   +0.632  0      +0.069  \-        0      254,510     44.916 mW, PASS, RTL
                                                                                          freeze at fac77c1
R27    c041e20  pipe d     sign-off   +0.247  0      +0.112  5         0      305,643     D's own spare tiles,
                                                                                          23 flops on the free
                                                                                          clock, read path
                                                                                          +0.494, 9.796 mW, PASS
R27    c041e20  top d      sign-off   +0.851  0      +0.049  \-        0      246,850     78 spare flops, all in
                                                                                          reach, 46.714 mW, PASS;
                                                                                          timing models 6.5 ps
R27    9b7a9f4  top d      sign-off   +0.849  0      +0.039  213       0      245,584     clk pin buffer, models
                                                                                          within 4.1 ps,
                                                                                          46.768 mW, PASS
R28    439cfa6  all 14     release    \-      0      \-      \-        0      \-          release 1.4, PASS on
                                                                                          all 14, 6,644 s;
                                                                                          hand-off 582 s
=====  =======  =========  =========  ======  =====  ======  ========  =====  ==========  ======================

Records
-------

* ``r01_first_outline.rst``: the first partition outline and why it shrank.
* ``r02_clip_levels.rst``: cell counts for each number of clip levels.
* ``r03_trial_placement.rst``: both levels placed on the designed floorplan.
* ``r04_bench_and_mutants.rst``: the bench, coverage and mutants on the RTL.
* ``r05_ci_clean_checkout.rst``: continuous integration on a clean checkout.
* ``r06_partition_to_gds.rst``: the partition to GDS and its sign-off.
* ``r07_top_to_gds.rst``: the top to GDS and its first sign-off.
* ``r08_whole_signoff.rst``: ``make signoff`` on both levels, both passing.
* ``r09_bank_column.rst``: the bank column that reaches 56%, and its sign-off.
* ``r10_eco.rst``: the late change on the routed partition, and the top after it.
* ``r11_flat_timing.rst``: flat timing on sign-off's outputs, traced against each level.
* ``r12_rebuild.rst``: the frozen design rebuilt in an empty build folder.
* ``r13_views_extraction.rst``: partition views from the corrected extraction, top signals below the top metals.
* ``r14_release.rst``: release 1.0, both designs signed off from a clean checkout.
* ``r15_release.rst``: release 1.0.1, the block's own views and the tops' extra-rule DRC.
* ``r16_grade_trial.rst``: the 150 MHz grade laid out afresh, its classes of paths and first sign-off.
* ``r17_release.rst``: release 1.1, the released designs and the grade from a clean checkout.
* ``r18_revb0.rst``: revision B0, the spare clusters, trial and closure.
* ``r19_revb1.rst``: revision B1, the alpha change made in metal from B0's spares.
* ``r20_release.rst``: release 1.2, all ten configurations from a clean checkout.
* ``r21_port_buffers.rst``: buffers at the pins of revision B0's top, trial and closure.
* ``r22_release.rst``: release 1.2.1, all ten configurations and the whole hand-off from a clean checkout.
* ``r23_rebuild.rst``: release 1.2.1 rebuilt on a second machine, and the partitions against the extra rules.
* ``r24_revc.rst``: revision C, B1's power broken down, the levers, trial and closure.
* ``r25_release.rst``: release 1.3, all twelve configurations and the whole hand-off from a clean checkout.
* ``r26_revd.rst``: derivative D, its first full pass at both levels, the spare reach trial and D's RTL freeze.
* ``r27_revd_closure.rst``: derivative D closed: spare tiles, spare flops' clocks, read path margin, errors case and hand-off.
* ``r28_release.rst``: release 1.4, all fourteen configurations and the whole hand-off from a clean checkout.
