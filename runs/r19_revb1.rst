R19: revision B1, the alpha change in metal
=============================================

B1 gates the alpha bits of the level lerp's output with its error bit ahead
of the pixel skid, using B0's spare cells and changing only metal and via
layers. ``make revb-pipe`` edits B0's routed partition
(``flow/tmu_pipe_b1/edit.tcl``), routes the changed nets in a scratch
session where every other net is held as special shapes
(``route.tcl``), and splices their wiring into B0's DEF (``splice.py``).
``make revb-top`` reads B0's top again with B1's partition views.

First edits
-----------

The first edit took for each bit the nearest free MUX2 or AND2, at equal
cost. It used 12 cells in four clusters, each with its MUX2, its AND2 and
the inverter that the AND2 needs. Two faults showed.

* The router left one Metal1 spacing violation beside the MUX2 of cluster
  c06r01, whose AND2 and inverter were also rewired, between the new
  inverted control and the MUX2's pin, among held wires.
* The scratch session could not write its DEF. Some held wires carry
  patches that are odd in both directions, which a special wire cannot
  describe. The held shapes are now removed before the DEF is written,
  since only the changed nets are taken from it.

The router's messages are in ``tools/README.rst``, section Metal-only
routing of revision B1.

An AND2 now counts 100 um farther than a MUX2, because it needs the
cluster's inverter and one more branch of the control. The edit then took
six MUX2, two AND2 and their two inverters, ten cells in six clusters, and
the router left no violation. No Metal5 or Via4 shape was removed, and the
mask list gave Metal1 to Metal4 and Via1 to Via3 only.

Sign-off of that layout failed one check:

::

  FAIL  electrical   13 of 19 items passed
        fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_level_lerp.err_out$_DFF_P_/Q 11 (at most 8)

The control register had three loads of its own and took eight new ones,
six MUX2 selects and two inverters. The edit now hangs the new loads behind
spare buffers of at most eight loads each when the register's fanout would
pass 8, and took the buffer of cluster c07r01.

Closure
-------

On B0's closure layout (run R18) the edit uses 11 spare cells of six
clusters and changes 26 nets, 11 of them new. The router leaves no
violation and removes no Metal5 or Via4 shape. Both mask lists give the same
seven layers, all in the cell ``tmu_pipe``.

===========================================  ============  ============
Figure (flow's extraction)                   ten cells     closure
===========================================  ============  ============
spare cells used                             10            11
nets changed (new)                           25 (10)       26 (11)
setup through the new gates, slow (ns)       +4.811        +5.043
hold through the new gates, fast (ns)        +0.235        +0.233
control register fanout                      11            4
===========================================  ============  ============

``make signoff-revb SIGNOFF_ARGS=--record`` signed off both levels and
added B1's rows to the run table.

::

  SIGNOFF PASS tmu_pipe_b1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS loach_tmu_b1: 31 passed; not applicable: rebuilt, faults, record

=======================================  ==============  ==============
Figure                                   ``tmu_pipe``    ``loach_tmu``
=======================================  ==============  ==============
setup, slow (ns)                         +0.443          +0.709
hold, fast (ns)                          +0.098          +0.094
power (mW)                               11.20           53.59
cells added, removed, resized, moved     0, 0, 0, 0      0, 0, 0, 0
nets rerouted                            26              0
=======================================  ==============  ==============

The frozen checks hold the base layers, pins, pin order and outline of
both levels, the partition's TopMetal1 and TopVia1, and the top's netlist,
placement and every wiring layer against B0. The equivalence checks prove
B1's final partition netlist equal to the synthesized patched RTL and to
the patched RTL itself. The partition's synthesis of the patched RTL has
11,967 cells, against 11,932 without the change. The own checks on B1's
assembly passed with the same flat figures as B0's (+0.477 ns and
+0.094 ns), since the change's paths keep several nanoseconds.
