R09: bank column and the routed utilization
===========================================

With the banks in pairs side by side on the north and south edges (R08),
the partition routed at 50.54%, against 56%, because the pair fixed the
width at 853.28 um. Three arrangements of one west column of banks, pairs
facing a shared pin channel, were judged at global route before the one
kept was routed.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Placed
     - GR overflow
     - Routed
     - Setup
   * - pairs side by side (R08 repeated)
     - 48.24%
     - 11
     - 50.54%
     - +0.390
   * - column, 41.58 um channels, rows above and below
     - 54.83%
     - 526
     - none
     - +0.066
   * - as above, column 10 um in from the west edge
     - none
     - 501
     - none
     - +0.030
   * - as above, 25 um strip west of the column
     - none
     - 551
     - none
     - +0.250
   * - column filling the core height, 128.52 um channels with a 48.52 um band of cells
     - 54.72%
     - 10
     - 57.67%
     - +0.326

In the first column variants the channels were closed at their west ends,
so repair put buffers and ties into the free rows above and below the
column, whose wires then crowded the strip west of the banks ("Tightest area
(0.0, 532.8) (28.8, 561.6) um: 127% of what detailed routing can fill").
Widening that strip drew more wires in. Filling the core height with the
column and giving the spare height to the channels put those cells next to
the pins instead.

``make signoff SIGNOFF_ARGS=--record`` on the kept floorplan took 16 min 6 s
and exited 0.

.. code-block:: text

   SIGNOFF PASS tmu_pipe: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS loach_tmu: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat_timing: PASS setup +0.269 ns, hold +0.009 ns over 2 modes and 2 corners
   ir_split: PASS VDD 0.02% + 0.08% = 0.10%, VSS 0.02% + 0.06% = 0.09%

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tmu_pipe``
     - ``loach_tmu``
   * - outline
     - 827.04 x 752.22 um
     - 2364.48 x 1576.26 um
   * - setup WNS, slow
     - +0.366 ns
     - +0.646 ns
   * - hold WNS, fast
     - +0.054 ns
     - +0.052 ns
   * - routed standard-cell area
     - 236,888 um2
     - 220,203 um2
   * - utilization, core less SRAMs
     - 57.67%
     - none
   * - static IR drop
     - 0.024%
     - 0.075%
   * - power, workload
     - 12.58 mW
     - 58.25 mW

The flat hold margin of 9 ps at the fast corner is the top's input path
from ``m_axi_rdata`` into the north fill register, as in R08.
