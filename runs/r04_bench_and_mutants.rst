R04: bench, coverage and mutants on the RTL
===========================================

``signoff run signoff/loach_tmu.toml --only lock,design,bench,coverage,mutants``
on the RTL at 8 clip levels, before and after the errors case was extended.

Every bench run passed, with ``bench_hit_pixels_per_cycle`` 2 and
``bench_hit_latency_cycles`` 17. Coverage was 100% of lines (347 of 347)
and 99.2% of branches (132 of 133). The branch not reached is the test-mode
arm of the reset synchronizer's bypass, which no functional run takes.

The first mutant draw left five survivors. Two were in the OR that passes a
line's error bit to the pixel (``tmu_tags.sv``, ``hit_err``), and showed
that no case made one bank alone read a bad line in a given slot. The
errors case now adds footprints across tile edges and then chooses
fragments with the model's cache until every pipe, slot and bank has once
carried a pixel's only bad texel. Both survivors were caught after that.

=====================  ===========  ===========
Figure                 before       after
=====================  ===========  ===========
mutants caught (all)   26 of 30     28 of 30
control mutants        19 of 20     19 of 20
errors case beats      320          927 (at 6 levels)
=====================  ===========  ===========

The three survivors left cannot change an output, as the verification
document explains: the SRAM read enable stuck high during fills, and the
lost resets of a partition's first synchronizer flop and of
``access_valid``.

A separate trial took the DR-1 guard's second term away (the miss waited
only for the bank address register). No pixel changed, because the kit's
SRAM model keeps its output through a write, but the RTL assertion
``fill_avoids_reads`` failed in nine of the twelve runs.
