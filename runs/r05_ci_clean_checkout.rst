R05: continuous integration on a clean checkout
===============================================

``.ci/run`` on a fresh clone of commit 7759a7f, with an empty home folder,
took 4 minutes 24 seconds of wall time on this machine and passed.

=========================================  ====================================
Step                                       Result
=========================================  ====================================
model self-test, case freshness            pass
region unit test, 6, 8, 11, 12 levels      1116, 1308, 1572 and 1644 checks pass
sign-off lock, design, bench (both)        pass; lock N/A outside the project's
                                           home, where no locked copy is found
coverage, loach_tmu                        lines 100% (347), branches 99.2%
coverage, tmu_pipe                         lines 100% (234), branches 98.7%
mutants, loach_tmu                         28 of 30, control 18 of 20
mutants, tmu_pipe                          29 of 30, control 16 of 20
figures                                    ``bench_hit_pixels_per_cycle`` 2,
                                           ``bench_hit_latency_cycles`` 17
placement check, equivalence proof         pass, both jobs proved
early sign-off, both levels                sdc, constrained, exceptions pass
floorplan check and its bad-input test     pass; the test sees three FAIL rows
=========================================  ====================================

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 92 s
   SIGNOFF PARTIAL loach_tmu (not signed off): 4 passed; not applicable: lock
   FAIL  partition  aspect ratio        1.295  <= 1.1
   FAIL  partition  signal pins on the east edge   3 of 4  all, not frag_valid
   floorplan check test: PASS

The branch that coverage misses at both levels is the test-mode arm of the
reset synchronizer's bypass. The surviving mutants are listed with their
reasons in the verification document. One of them, in the tag store's error
accumulation, led to the errors case of commit d471f1e, which catches it.
