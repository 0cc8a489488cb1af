R21: port buffers in revision B0's top, trial and closure
=========================================================

Release 1.2 (run R20) handed off every view but B0's and B1's slow-corner
timing models, whose ``frag_*`` input hold read 6.0 ps below the level with
ramps at the pins. Each input pin of B0's top drove a long wire to its first
cell, which the model lumps into the pin's capacitance. This run lays out
B0's top again with a buffer fixed at the pin of every signal port but
``clk`` (``flow/loach_tmu_b0/port_buffers.tcl``, a flow step after the
power grid and before global placement) and makes B1's top from it.

The step finds the signal ports by query, gives each input port a
``sg13g2_buf_2`` as its only load and each output port a ``sg13g2_buf_4`` as
its only driver, moves the logic onto the buffer's other net
(``port_NAME_core``), places each buffer in the free row place nearest its
pin, fixes it and marks it and the port's net dont-touch. The stock flow's
own port buffering, which global placement used to pull into the spine, is
turned off for this level. The scan stitching and the spare step join
their logic to a buffered port on the buffer's core side
(``flow/common/port_nets.tcl``).

Trial
-----

The first placement (commit before 5c6f473) put 446 buffers, the farthest
60.3 um from its pin, and passed every row of the floorplan check but one:

.. code-block:: text

   FAIL  top        logic cell farthest from a cluster                           97.5 um  <= 78.8, 0.75 pitch, not port_buffer_pix_data_23

The east end of the east channel, where the pixel pins' buffers now sit, is
a tile of 34 um by 105 um cut by the core's east edge. The tile rule judged
it on a whole tile's area, so it held too few open points for a cluster,
and the nearest cluster lay 97.5 um away. Before this run no logic cell sat
there. Placement slack was +0.532 ns setup and +0.125 ns hold.

Closure
-------

``SPARE_EDGE_TILES = 1`` in B0's top lets a tile that the core's edge cuts
be judged on its own part inside the core, and the floorplan check reads the
same setting. It adds one cluster at the east channel's end (121 clusters,
1,452 cells). Every full tile is judged as before, and the partition does
not set it, so B0's partition came out byte for byte as in run R20. The
farthest logic cell from a cluster is then 75.1 um, and every port buffer
lies within 60.3 um of its pin (floorplan check on the placed top).

=============================  ======  ========  ===========  =========
Pin group                      Ports   Buffers   Rows near    Farthest
                                       (in/out)  the pins     buffer
=============================  ======  ========  ===========  =========
west channel end (``frag_*``)  133     132 / 1   9            59.2 um
east channel end (``pix_*``)   70      1 / 69    9            60.3 um
north spine end (``m_axi_*``)  192     135 / 57  spine rows   24.2 um
south spine end (scan, reset)  51      27 / 24   spine rows   24.2 um
=============================  ======  ========  ===========  =========

The top routed with no DRC violation and signed off with ``--record``:
SIGNOFF PASS for ``loach_tmu_b0`` and ``loach_tmu_b1``, after new sign-off
runs of both partitions, whose GDS the rebuild had rewritten (equal shapes,
new dates). B1's partition came out byte for byte as in run R20, and B1's
top DEF equals B0's.

==============================  ==============  ==============
Figure                          B0, run R20     B0, this run
==============================  ==============  ==============
routed cells                    12,146          11,812
spare clusters (cells)          120 (1,440)     121 (1,452)
cell area (um2)                 244,251         243,228
setup, slow (ns)                +0.709          +0.927
hold, fast (ns)                 +0.094          +0.047
unit power (mW)                 53.57           53.70
top static drop                 0.064%          0.072%
flat timing (ns)                +0.477, +0.094  +0.477, +0.047
==============================  ==============  ==============

Repair added no repeater behind the input buffers: a ``sg13g2_buf_2`` at a
``frag_*`` pin drives about 980 um of wire to the spine within the slew and
capacitance limits, and timing is met. The hold now binds at
``m_axi_rdata[0]`` into ``u_fill_bus.north_q[0]``, 46.6 ps at the fast
corner, since the input's buffer and the register both sit at the north
end of the spine.

Distance from pin to first cell
-------------------------------

``scripts/port_wires.py`` on the routed DEFs: the Manhattan distance from
each signal port's pin to the origin of the nearest cell on its net.

=======  ==================  ==================  ==================
Edge     Released changed    B0, run R20         B0, this run
         top (R15), mean /   mean / max (um)     mean / max (um)
         max (um)
=======  ==================  ==================  ==================
west     637.1 / 1,035.8     696.8 / 1,063.9     34.9 / 59.9
east     393.8 / 945.2       415.5 / 1,033.9     35.6 / 64.1
north    78.1 / 363.4        89.7 / 440.9        21.6 / 28.0
south    683.1 / 1,447.2     671.6 / 1,867.4     17.4 / 24.2
=======  ==================  ==================  ==================

Run R20 gave 711 um and 1,066 um for the ``frag_*`` pins by another count,
and wrote that these pins lie on the die's west and east edges. They lie on
the west edge alone, at the west channel's end (``flow/loach_tmu/pins.tcl``);
the east edge holds the ``pix_*`` pins.

Timing model against the level
------------------------------

``make handoff-b0`` and ``handoff-b1``, with ``--bind-driven`` set for both:
the largest difference of the unit model from the level, over all port
groups, inputs and outputs, setup and hold.

===========================  ======  ==========  ==========  ==========
Case                         Bound   Slow        Typical     Fast
===========================  ======  ==========  ==========  ==========
ramps, R20                   5 ps    6.0 (FAIL)  2.9         1.9
ramps, this run              5 ps    4.1         4.0         2.1
driving cell, released       none    38.2        33.8        29.6
changed design (R15)
driving cell, R20            none    30.1        24.8        21.3
driving cell, this run       5 ps    4.1         4.0         2.1
===========================  ======  ==========  ==========  ==========

Each port group's difference of the model from the level with the
specification's driving cell, in ps, for the released changed design (its
hand-off in run R20, equal to run R15's) and for B0. B1's equal B0's to
0.1 ps in every row.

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

With the driving cell the largest input difference is now 1.1 ps; the
largest of all, 4.1 ps, is the ``pix_*`` output setup at the slow corner,
which does not depend on the drive. Both handoffs exited 0 with every
model and ``unit_views.txt`` of B0 and B1. B1's figures equal B0's.

Worst port paths of the level (sign-off's netlist and parasitics, ``func``,
the level column of the model check):

==================  ==============  ==============  ==============  ==============
Port group          Setup, slow,    Setup, slow,    Hold, fast,     Hold, fast,
                    R20 (ns)        this run (ns)   R20 (ns)        this run (ns)
==================  ==============  ==============  ==============  ==============
``frag_*`` in       +1.635          +1.547          +0.201          +0.134
``frag_*`` out      +1.735          +1.937          +0.501          +0.427
``pix_*`` in        +1.616          +1.555          +0.295          +0.329
``pix_*`` out       +1.900          +1.761          +0.284          +0.269
``m_axi_*`` in      +0.709          +0.927          +0.095          +0.047
``m_axi_*`` out     +1.885          +1.767          +0.225          +0.202
``scan_*`` in       +3.053          +2.752          +0.156          +0.197
``scan_*`` out      +3.580          +3.232          +0.173          +0.183
==================  ==============  ==============  ==============  ==============

Own checks on both assemblies passed: scan shift through all 24 chains of
the top (9,874 scan flops of the flat unit), reset and test-mode unknowns,
flat timing +0.477 / +0.047 ns, the static drops 0.09% on VDD and VSS. B1's
mask list still gives Metal1 to Metal4 and Via1 to Via3 only.
