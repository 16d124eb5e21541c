CI wall time
============

CI (``.ci/run``) took 2,007 s on a clean clone of 1a5ec5e, against the 20 minutes that the specification aims at.
The steps run side by side in lanes, and the lane that ends last sets the wall time. A run on the unchanged
bd2af37 (``ci_time_1``, 2,238 s, with layout jobs on about three cores beside it) showed which one:

.. list-table::
   :header-rows: 1

   * - Lane
     - Steps and their times (s)
     - Lane (s)
   * - proofs
     - mutant proofs 617, up_read proof 1,068, first proof 30, rules proof 484, one after another
     - 2,199
   * - part_mutants
     - partition mutants at 3 jobs
     - 729
   * - top_mutants
     - top mutants at 8 jobs
     - 664
   * - function
     - top function 160, partition function 215, top coverage 276
     - 651
   * - tests
     - arith 42, unit 26, smoke 54, latency 140, reset release 3, partition coverage 323
     - 588
   * - flow
     - partition flow 65, top synthesis 229, top early check 271, partition early check 349 beside them
     - 565

Every lane but the proofs was done by 729 s, and from then on CI kept one to three cores busy. The proofs run
mostly on one core each. The up_read proof is the longest step: 73 s of control proofs, then two syntheses of
about 500 s side by side (the mutant's copy and the bad copy), a step of 160 s and a proof of 330 s.

Changes
-------

- The proofs run in three lanes, started first: the up_read proof alone, the mutant and first proofs together,
  and the rules proof alone. No step or check was dropped, and each proof keeps its copy that must fail.
- The up_read proof starts its two long pipelines before its control proofs, which run beside them.
- The lanes with time to spare (mutants, function, tests, flow) run at nice 10, so that the proofs keep their
  cores on a busy machine. In ``ci_time_2`` (1,418 s), with the proofs in their lanes at equal priority and
  about seven cores of other jobs beside, the up_read syntheses took 984 s instead of 503 s, and the rules proof
  failed on its runner's 600 s wall-clock limit. The sign-off's own limits are on processor time, so the priority
  does not change its verdicts.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Wall time
     - Result
     - Beside it
   * - ``ci_time_1``
     - bd2af37
     - 2,238 s
     - 21 of 21 passed
     - a layout run of the top and up to six sign-off timing sessions
   * - ``ci_time_2``
     - bd2af37 with the CI changes up to a5c2b07
     - 1,418 s
     - the rules proof failed on its time-out
     - sign-off timing sessions, routing and an XOR, about seven to ten cores
   * - ``ci_time_3``
     - bd2af37 with the CI changes up to bb924fb
     - 1,197 s
     - 21 of 21 passed
     - the same kind of jobs and a whole sign-off of the top, load average 30 to 34 on 15 cores
   * - ``ci_1_1``
     - f247062
     - 1,285 s
     - 22 of 22 passed (the top's floorplan check added)
     - the B top's whole sign-off on seven threads

   * - ``ci_1_1b``
     - cca0f8a
     - 1,167 s
     - 22 of 22 passed
     - a niced hand-off run of the B top for its first eight minutes
   * - ``ci_1_1c``
     - f7babed
     - 620 s
     - 22 of 22 passed
     - nothing else: a quiet machine of the same kind, after the release run
   * - ``ci_1_1d``
     - a604cda
     - 940 s
     - 22 of 22 passed
     - nothing else: the first run on a replaced machine of the same kind
   * - ``ci_1_1e``
     - de52ad8
     - 703 s
     - 22 of 22 passed
     - nothing else, on the same replaced machine

In ``ci_1_1`` the lanes ended at 573 s (proofs), 621 s (rules), 1,040 s (flow), 1,060 s (tests), 1,125 s
(top mutants), 1,129 s (function), 1,214 s (partition mutants) and 1,244 s (up_read), with the mutant lanes and
the up_read proof within two minutes of each other.

``ci_1_1c`` ran on a quiet machine, a clean clone with an empty ``HOME`` and nothing else running. Its lanes
ended at 263 s (proofs), 269 s (rules), 297 s (flow), 328 s (tests), 359 s (function), 361 s (partition
mutants), 503 s (top mutants) and 606 s (up_read), so the up_read proof set the wall time, as expected. The used
memory, logged once a minute, peaked at 26.9 GB. That machine also ran the release run in 93 minutes against
232 on the machine of ``release_1_0_1``, so it is faster than the one that timed the other rows, and the rows
compare only within one machine. On the replaced machine the up_read lane ended last in both runs, at 917 s in
``ci_1_1d`` and 682 s in ``ci_1_1e``; the cause of the difference between the two runs was not traced.

Memory
------

The up_read proof's two syntheses hold up to 20 GB between them in their last minutes (19.6 GB in
``ci_time_2``). Starting the bad copy's synthesis a minute later saved nothing (19.4 GB in ``ci_time_3``), so
they start together. With a whole sign-off of a top beside CI, the machine's used memory reached 42.3 GB of 47
(``ci_time_3``) and 35.2 GB in ``ci_1_1``. A top's sign-off at its peak (11 to 14 GB) beside CI's peak would
leave little room, and that has not been seen.
