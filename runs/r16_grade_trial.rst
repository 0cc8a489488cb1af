R16: the 150 MHz grade laid out afresh, trial and first sign-off
================================================================

The changed design (the late change's patched sources, unchanged) was
synthesized at 6.666 ns and both levels were laid out afresh from the
released floorplan scripts, at commit 47dccf9. The trial was meant to show,
class by class, where the design misses the grade's clock before any fix.
It misses nowhere: both levels routed to GDS and passed every sign-off check
but the run table row, which a run with ``--record`` adds. No fix was made,
so this layout is the grade's.

The plan expected the region test to miss 6.666 ns by about 0.37 ns and the
frozen region enable by about 0.27 ns. Both figures hold for the released
changed partition, whose comparison was patched into the frozen placement
(R10). Timed at 6.666 ns on the flow's extraction, that layout misses in four
classes. Laid out afresh, the comparison's cells are placed together with
the window registers and the skid outputs that feed them, and the same RTL
meets the clock with a third of a nanosecond to spare. The synthesis at
6.666 ns also maps the region cones a little faster (1,073 cells against
1,079, region slack +1.661 ns against +1.318 ns on ideal wires with the
grade's constraints).

Worst slack by class
--------------------

``make classes-pipe150`` and ``classes-top150`` time the routed levels in
the layout tool on the flow's extraction, setup at the slow corner and hold
at the fast one, with ``scan_en`` held low as sign-off holds it. The
released layouts were timed the same way with the grade's constraints.

.. list-table::
   :header-rows: 1

   * - Class (setup, ns)
     - released changed partition at 6.666 ns
     - grade partition, R16
   * - region test (``u_region.inside_q``)
     - -0.479 (6 failing)
     - +0.342
   * - region enable (``u_region_gate`` GATE)
     - -0.254 (1 failing)
     - +0.324
   * - SRAM read (``A_DOUT`` to the texel registers)
     - -0.203 (6 failing)
     - +0.141
   * - texel registers to the bilinear rows
     - -0.359 (16 failing)
     - +0.043
   * - clamp
     - +0.349
     - +0.651
   * - partition inputs
     - +0.233
     - +0.305
   * - partition outputs
     - +0.815
     - +0.805
   * - hold, SRAM inputs
     - +0.052
     - +0.013

.. list-table::
   :header-rows: 1

   * - Class (ns)
     - released changed top at 6.666 ns
     - grade top, R16
   * - setup, AXI master
     - +0.050
     - +0.455
   * - setup, input ports (``m_axi_arready``)
     - +0.159
     - +0.456
   * - setup, other
     - +0.868
     - +0.961
   * - hold, input ports (``m_axi_rdata`` to the north fill register)
     - +0.059
     - +0.073
   * - hold, fill bus
     - +0.125
     - +0.125

The top's pins, die and partition places are those of the released top, and
sign-off's frozen table of ``signoff/loach_tmu_150.toml`` passed on the
ports, pin shapes, pin order and outline against the released changed top.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL tmu_pipe_150 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   setup/func/slow_1p08V_125C  0.12378 ns, u_banks.g_bank[1].u_sram.u_macro/A_DOUT[2] to u_banks.texel[34]$_SDFF_PP0_/D
   hold/func/fast_1p32V_m40C   0.011844 ns, u_tags.address[22]$_DFF_P_/Q to u_banks.g_bank[2].u_sram.u_macro/A_ADDR[6]
   power total 11.66 mW on the run test=workload, the workload runs clk at 6.666 ns
   SIGNOFF FAIL loach_tmu_150 (not signed off): 30 passed; failed: levels, record; not applicable: rebuilt, faults
   setup_slack_ns=0.485 hold_slack_ns=0.079546 power_mw=54.307
   PASS  frozen       4 of 4 items passed

``levels`` failed only because the partition's report said FAIL, for its
missing row. Sign-off's slack names the SRAM read as the partition's worst
path, 17 ps below the layout tool's figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tmu_pipe_150``
     - ``loach_tmu_150``
   * - synthesized cells
     - 11,979
     - 6,396
   * - routed cells, utilization
     - 14,738, 58.64%
     - 10,597
   * - setup, hold (ns)
     - +0.124, +0.012
     - +0.485, +0.080
   * - power at 6.666 ns, typical corner
     - 11.66 mW (10.95 mW at 7.299 ns)
     - 54.31 mW (50.84 mW)
   * - static drop VDD, VSS
     - 0.020%, 0.018% of 2.0%
     - 0.070%, 0.064% of 1.0%
   * - clock at the port registers, slow (mean)
     - 1.267 ns
     - 1.751 ns

Own checks on the grade's assembly
----------------------------------

``make -k own-checks ASSEMBLY=grade`` passed every check: scan shift
through all 24 chains (9,609 flops), reset from unknown and the test-mode
capture, the IR split (VDD 0.090%, VSS 0.081% of 3%) and flat timing with
sign-off's netlists and parasitics.

.. code-block:: text

   mode   corner check      flat   tmu_pipe  loach_tmu  flat - lowest
   func   slow   setup     0.138      0.124      0.485         0.0139
   func   slow   hold      0.201      0.200      0.334         0.0004
   func   fast   setup     1.631      1.157      1.631         0.4741
   func   fast   hold      0.012      0.012      0.080         0.0003
   shift  slow   hold      0.334      0.274      0.334         0.0594
   shift  fast   hold      0.080      0.087      0.080        -0.0000

Open
----

The partition's hold margin at the fast corner is 12 ps, on the SRAM
address, which the flow repairs with a 0.1 ns margin on its own extraction.
It is met at both levels and flat, and nothing was done to widen it. Flat
timing is never below either level's own figure, and at most 14 ps above it
in ``func``. Its worst setup path is the texel registers to the bilinear rows
of ``u_pipe2`` (+0.138 ns), where the partition alone reads the SRAM read
worst (+0.124 ns). Why the flat session reads the SRAM read higher was not
traced.
