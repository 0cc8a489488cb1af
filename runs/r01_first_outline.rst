R01: first partition outline
============================

The first outline of ``tmu_pipe`` was 893.28 x 812.70 um. It allowed a 20 um
gap between the two banks of a row and a 20 um strip of rows east of them,
and its height followed from the 1.1:1 limit. At 8 clip levels the placed
design reported:

.. code-block:: text

   partition  standard-cell area      222484 um2
   partition  placed utilization      43.3 %   >= 46.7   FAIL

The outline was set by the bank pair, not by the cells. The banks now share
one halo's width between them, since no cell may stand in either halo, and
the strip east of them is gone. The least width is then
2 x 416.64 + 10 + 10 = 853.28 um.

===================  ===============  ===============
Figure               R01              R03
===================  ===============  ===============
outline              893.28 x 812.70  863.04 x 786.24
core less SRAMs      517,000 um2      466,603 um2
placed utilization   43.3%            50.0%
===================  ===============  ===============

The routed utilization is not yet measured. The outline script projects
52 to 53% from the synthesized area and 18% growth, below the 56% target,
and the placed area with 10 to 15% more from the clock tree and repair
would give 55 to 57%.
