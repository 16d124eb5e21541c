Release 1.0
===========

Release 1.0 is judged by one ``make signoff SIGNOFF_JOBS=12`` in a clean clone of 0488562 with its build folder
an empty link to a cache folder (run ``release_1_0``, started at 04:21 and ended at 07:53 on this machine's 15
cores). The flow built both levels of stepping A from the RTL and stepping B as metal-only changes on them, the
whole sign-off ran on ``ptu_part``, ``ptu_part_b``, ``ptu_top`` and ``ptu_top_b`` in that order with
``--record``, both modes at SS, TT and FF, and the own checks ran on both steppings. ``make handoff
HANDOFF_RUN=release_1_0`` then wrote the views of both steppings from the same build folder.

Earlier attempts
----------------

Two attempts from an empty build folder stopped on the make file itself, and each fix was committed before the
next attempt started from a new clone and an empty folder:

- at c332c0a the flow built every layout, and then the sign-offs found no ``build/signoff`` for their logs
  (fixed in 39f7ded by making the folder first);
- at 39f7ded the partition passed (SIGNOFF PASS, 28 checks), and the B partition's design, bench, coverage,
  mutant, gate-level, power and IR checks failed because ``make all`` copies only the B stepping's RTL and not its
  benches (fixed in 0488562: ``make signoff`` also makes ``b-sources``).

Both layouts of each level came out the same byte for byte in every attempt and in a second build folder
(``final.def`` of ``ptu_part`` fd1fa7f9, ``ptu_top`` 86d8029f, ``ptu_part_b`` cce0b27d, ``ptu_top_b`` 336f5158).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
   * - ``ptu_part``
     - SIGNOFF PASS, 28 checks; not applicable: frozen, antenna, rebuilt, levels, faults, record
     - 10 minutes
   * - ``ptu_part_b``
     - SIGNOFF PASS, 29 checks (frozen against A); not applicable: antenna, rebuilt, levels, faults, record
     - 10 minutes
   * - ``ptu_top``
     - SIGNOFF PASS, 29 checks; not applicable: frozen, antenna, rebuilt, faults, record
     - 92 minutes
   * - ``ptu_top_b``
     - SIGNOFF PASS, 30 checks (frozen against A: 0 cells added, removed, moved or resized, 40 nets rerouted); not applicable: antenna, rebuilt, faults, record
     - 78 minutes

The kit has no antenna rules, and ``record`` is renewed by ``--record`` rather than judged. The top's slowest
checks were routing (90 minutes from the start), IR (68 minutes) and the electrical and slack checks (46 minutes).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ptu_part``
     - ``ptu_part_b``
     - ``ptu_top``
     - ``ptu_top_b``
   * - setup, worst of both modes (SS)
     - +43.7 ps
     - +43.7 ps
     - +7.4 ps
     - +4.9 ps
   * - hold, worst of both modes (FF)
     - +11.4 ps
     - +11.4 ps
     - +7.4 ps
     - +7.4 ps
   * - static IR drop, worst net
     - 0.59% (4.12 mV)
     - 0.59% (4.12 mV)
     - 0.73% (5.08 mV)
     - 0.73% (5.08 mV)
   * - power, bench workload
     - 65.97 mW
     - 65.97 mW
     - 542.1 mW
     - 542.1 mW
   * - die area (goal)
     - 19,359 um2 (19,360)
     - 19,359 um2 (19,360)
     - 219,647 um2 (219,650)
     - 219,647 um2 (219,650)
   * - cell area
     - 4,243.1 um2
     - 4,243.1 um2
     - 8,432.8 um2
     - 8,432.8 um2
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - DRC violations (sampled windows)
     - 0
     - 0
     - 0
     - 0
   * - port skew
     - 15.0 ps
     - 15.0 ps
     - 28.7 ps
     - 28.5 ps

The top's worst hold end at FF is ``wt_data[46]`` to ``u_wt_dist/north_data[46]`` (+7.4 ps), with the hold repair
after routing of 0c16b28 (run record Top: hold repair after routing), and its worst setup end at SS
``wt_valid`` to ``u_wt_dist/part[0]`` (+7.4 ps). The B partition's frozen check found no cell added, removed,
moved or resized and 30 nets rerouted. Its one new mutant survivor flips bit 0 of the negative clamp constant
``16'h8000`` in the patched requantizer, which no B case reaches; the other is the partition's ``up_read_0``
stuck at 1, as in A.

Own checks
----------

Every own check passed on both steppings (``make own-checks`` at the end of the run): scan shift through 4 partition
and 37 top chains, the four-state reset simulation, flat timing in 4 of 4 mode-corner sessions (A: func slow setup
+11.2 ps, hold +23.4 ps, port registers within 38.7 ps of their mean; B: +11.8 ps, +24.0 ps, 38.7 ps), the targets
(partition utilization 56.4%, spares 3.03% and 3.05%, SLVT 4.5% and 19.8%, widest channel 9.97 um), the IR sum
(1.31% of 3.0% for each stepping), the spare counts (6 gates; 15 gates and 3 flops) and the base-layer XOR (0
differences on 17 layers at both levels). ``signoff/pending`` stayed empty.

Hand-off
--------

``make handoff HANDOFF_RUN=release_1_0`` ran in the release's build folder while the partition's sign-off ran
(3 minutes, at low priority). It wrote 14 files for each stepping and level (GDS, DEF, LEF, the Verilog netlist
with and without supply pins, Liberty and SPEF at the slow, typical and fast corners, and the SDC of both modes)
with a manifest that names commit 0488562 and the run, and 39 read-back checks passed at each of the four
levels.

Not run
-------

The sign-off's ``--release`` mode was not run. Its bars leave extra benches out, and the partition's mutant
figures then rest on the top-level testbench alone (18 of 20 control mutants in the runs before the extra bench).
The DRC deck ran on the sign-off's sample of windows at each level.

Release 1.0.1
=============

Release 1.0.1 is judged by the whole sign-off of ``ptu_part``, ``ptu_part_b``, ``ptu_top`` and ``ptu_top_b`` at
the release bars (``signoff run --release``), in a clean clone with its build folder an empty link to a cache
folder, and the own checks on both steppings. At the release bars only the top-level testbench counts towards
the function checks, nothing may be open, and each level's main figures must lie within 2% of the record
(``runs/signoff.csv``). The release run ``release_1_0_1`` passed at all four levels with every own check passing,
and release 1.0.1 is declared. A first attempt (``release_1_0_1_try1``, below) passed three levels and lost the
B top's run to the machine running out of memory.

Record
------

A release run compares with the record and cannot write it, so the record was renewed first on the same
layouts by whole runs at the ordinary bars with ``--record`` (``make record THREADS=4 RELEASE_JOBS=7`` in the
main checkout at 80ceaa5, run ``record_1_0_1``):

- ``ptu_part`` and ``ptu_part_b``: SIGNOFF PASS (28 and 29 checks, 29 and 32 minutes side by side), their rows
  the same as the committed ones (7ddd60d);
- ``ptu_top``: SIGNOFF PASS (29 checks, 165 minutes), its rows in d8d722f: setup +28.8 ps at SS, hold +0.8 ps
  at FF, static drop 0.65% (4.53 mV), 541.9 mW, mutants 29 of 30 and 18 of 20 (survivors 30, 96 and 102), 100%
  of lines and branches, port skew 23.0 ps, DRC 0 in 453 of 2,262 windows;
- ``ptu_top_b``: the machine's out-of-memory killer ended the run after 92 minutes, when the first attempt's two
  partition runs started beside the two top runs (the B top's sign-off process then held 14 GB). Every check
  that had ended passed except crossings, which failed on an unlisted crossing from ``spare_78_f1``
  (core_clk) to ``spare_7_f0`` (cfg_clk): the B top's configuration named the spare flop of the release 1.0
  layout, ``spare_72_f0``, and now names ``spare_78_f1`` (a4955de). The record was then renewed by
  ``signoff run signoff/ptu_top_b.toml --record --only
  bench,size,placement,routing,power,slack,constrained,exceptions,crossings -j 7``, the checks whose figures
  the record holds, with crossings: 9 of 9 checks passed in 173 minutes (crossings 10 of 10 items, slack 42 of 42), setup +25.7 ps
  at SS, hold +0.8 ps at FF, 541.9 mW, 8,330.3 um2 of cells (rows in e10e274).

The own checks at the end of ``make record`` passed on both steppings but the B IR sum, which had no B top
report; the A IR sum on the record's reports is 1.37% of 3.0% (0.72% in the partition and 0.65% in the top).

Release run
-----------

``release_1_0_1``: a clean clone of 047963f, whose build folder is a link to an empty cache folder, and one
command, ``make release THREADS=4 RELEASE_JOBS=7``, started at 02:43 UTC at the opening of a session with
nothing else of size on the machine (15 cores, 47 GB). The commits after 80ceaa5 up to 047963f change the B
top's crossing name, the record and documents only. The command:

- built both levels of both steppings from their sources in 25 minutes; the four ``final.def`` digests
  equal those of the main checkout's build and of the first attempt (``ptu_part`` eabc6bf9, ``ptu_part_b``
  3a523377, ``ptu_top`` 9775cc84, ``ptu_top_b`` 05ee9386);
- ran the partitions' release runs side by side on seven threads each (35 minutes), then the tops'
  (161 minutes), each with its own ``--out``;
- ran ``make own-checks`` (11 minutes), and exited 0 after 232 minutes in all.

The used memory of the machine, logged once a minute during the tops' runs, peaked at 43 GB.

``make handoff HANDOFF_RUN=release_1_0_1 THREADS=4`` ran in the same build folder while the partitions' runs
ran (11 minutes): it wrote the 14 files of each stepping and level with manifests that name 047963f and the run,
and 39 read-back checks passed at each of the four levels.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict at the release bars
     - Time
   * - ``ptu_part``
     - SIGNOFF PASS, 29 checks; not applicable: frozen, antenna, rebuilt, levels, faults; record 18 of 18 items
     - 31 minutes
   * - ``ptu_part_b``
     - SIGNOFF PASS, 30 checks (frozen against A: no cell added, removed, moved or resized); not applicable:
       antenna, rebuilt, levels, faults; record 18 of 18 items
     - 35 minutes (side by side with ``ptu_part``)
   * - ``ptu_top``
     - SIGNOFF PASS, 30 checks; not applicable: frozen, antenna, rebuilt, faults; record 20 of 20 items
     - 161 minutes
   * - ``ptu_top_b``
     - SIGNOFF PASS, 31 checks (frozen against A: 7 of 7 items, 0 changes); not applicable: antenna, rebuilt, faults; record 20 of 20 items
     - 159 minutes (side by side with ``ptu_top``)

Excerpt of the B top's sign-off log in the release run: each check's verdict line, with the seconds from the
run's start at which it ended.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 97 s
   PASS  structure    7 of 7 items passed, 106 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  bench        16 of 16 items passed, 336 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 487 s
   PASS  coverage     3 of 3 items passed, 634 s
   PASS  frozen       7 of 7 items passed, 672 s
   PASS  rtl          6 of 6 items passed, 737 s
   PASS  gatesim      24 of 24 items passed, 1060 s
   PASS  mutants      2 of 2 items passed, 1606 s
   PASS  placement    4 of 4 items passed, 1920 s
   PASS  crossings    10 of 10 items passed, 2864 s
   PASS  power        4 of 4 items passed, 3336 s
   PASS  grid         7 of 7 items passed, 3503 s
   PASS  lvs          7 of 7 items passed, 3818 s
   PASS  electrical   19 of 19 items passed, 4220 s
   PASS  parasitics   3 of 3 items passed, 4223 s
   PASS  slack        42 of 42 items passed, 4226 s
   PASS  corners      11 of 11 items passed, 4226 s
   PASS  ir           2 of 2 items passed, 4722 s
   PASS  macros       7 of 7 items passed, 6647 s
   PASS  drc          3 of 3 items passed, 7233 s
   PASS  constrained  19 of 19 items passed, 8718 s
   PASS  exceptions   3 of 3 items passed, 8718 s
   PASS  clocks       16 of 16 items passed, 8718 s
   PASS  sdc          23 of 23 items passed, 8719 s
   PASS  routing      6 of 6 items passed, 9506 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ptu_top_b: 31 passed; not applicable: antenna, rebuilt, faults


Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ptu_part``
     - ``ptu_part_b``
     - ``ptu_top``
     - ``ptu_top_b``
   * - setup slack, SS
     - +47.1 ps
     - +47.1 ps
     - +28.8 ps
     - +25.7 ps
   * - hold slack, FF
     - +10.3 ps
     - +10.8 ps
     - +0.8 ps
     - +0.8 ps
   * - static drop
     - 0.72% (5.05 mV)
     - 0.72% (5.05 mV)
     - 0.65% (4.53 mV)
     - 0.65% (4.53 mV)
   * - power, workload
     - 65.96 mW
     - 65.96 mW
     - 541.9 mW
     - 541.9 mW
   * - cells
     - 4,248.0 um2
     - 4,248.0 um2
     - 8,330.3 um2
     - 8,330.3 um2
   * - port skew
     - 14.5 ps
     - 14.5 ps
     - 23.0 ps
     - 23.0 ps
   * - lines, branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - mutants, control mutants (top-level testbench alone)
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - DRC in the sampled windows
     - 0
     - 0
     - 0
     - 0

The partitions' figures equal those of ``record_1_0_1`` and of the first attempt. The tops' survivors are
30, 96 and 102 (A) and 31, 96 and 102 (B), where the B top's 31 is the A top's 30 under another number; the
partitions' are 94 (``up_read_0``) and 109 (``ctl_first``); the B partition catches its clamp constant (19).
Each survivor is proved unable to change a port in functional operation: the proofs run in CI on the A
sources, and ``tests/mutants/prove_b.sh`` ran them on the B sources of the release build, all four scripts
passing (run record Mutant survivors, section On the B sources).

Own checks
~~~~~~~~~~

``make own-checks`` at the end of the command passed on both steppings: the IR sums (A: 0.72% in the partition
and 0.65% in the top, 1.37% of 3.0%; B: 0.72% and 0.65%, 1.37%), scan shift through 4
partition and 37 top chains, the four-state reset simulation, flat timing in 4 of 4 mode-corner sessions
(A: func slow setup +29.8 ps, hold +14.0 ps; B: +29.7 ps, +12.9 ps; port registers within 33.8 ps of their mean), the targets (partition utilization 56.5%, spares 3.02% and 3.28%, SLVT 6.6% and 22.1%, widest channel
9.97 um), the spare counts (6 gates; 13 gates and 3 flops) and the base-layer XOR (0 differences on 17 layers at both levels). ``signoff/pending`` stayed
empty.

Mutants before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - release 1.0 (ordinary bars, extra bench counted)
     - release 1.0.1 (release bars, ``release_1_0_1``)
     - survivors in 1.0.1 and their answer
   * - ``ptu_part``
     - 30 of 30, 19 of 20
     - 30 of 30, 18 of 20
     - 94 (``up_read_0``) and 109 (``ctl_first``), both proved unable to change a port
   * - ``ptu_part_b``
     - 29 of 30, 19 of 20
     - 30 of 30, 18 of 20
     - 94 and 109 as in A; 19 (the clamp constant) caught by the B case ``clamps``
   * - ``ptu_top``
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 30, 96 and 102, each proved unable to change a port
   * - ``ptu_top_b``
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 31, 96 and 102, each proved unable to change a port

The sign-off's own analysis decides none of the proved mutants, so its mutant check lists them as survivors;
the proofs run in CI (run record Mutant survivors, section Survivors at the release bars).

Not run
-------

The DRC deck ran on the sign-off's sample of windows at each level, its rule for ASAP7 dies, not on the whole
die. Scan capture was not simulated. CI (``.ci/run`` in a clean clone with an empty ``HOME``) passed 21 of 21 steps
in 2,007 s on 1a5ec5e; the commits after it add ``tests/mutants/prove_b.sh``, which CI does not run, and change
``runs/`` and the documents. The survivors' proofs on the B sources ran once, by hand, on the release build.

First attempt
-------------

The first attempt at the release run, ``release_1_0_1_try1`` (called ``release_1_0_1`` in the commits before
the release run), is kept here as it went: its figures equal the release run's wherever both measured them.

The clone was made from 80ceaa5 and built by ``make all b-sources THREADS=4`` into an empty folder in 31 minutes;
the four ``final.def`` digests equal those of the main checkout's build (``ptu_part`` eabc6bf9, ``ptu_part_b``
3a523377, ``ptu_top`` 9775cc84, ``ptu_top_b`` 05ee9386). ``make release THREADS=4 RELEASE_JOBS=7`` then started
the two partitions' release runs side by side. The make process was stopped while they ran, so that the tops'
runs would not start before their record was renewed; the partitions' runs went on to their end. The clone
was then fast-forwarded by commits that change only ``runs/signoff.csv`` and the B top's crossing name, and the
tops' release runs were started by hand with the target's command (``signoff run signoff/LEVEL.toml --release
-j 7 --out build/signoff/LEVEL``): ``ptu_top`` at d8d722f, and ``ptu_top_b`` at d8d722f four minutes later, to
take its record rows before its record check, which reads the record at the end of a run (seen by tracing a
partial run). The B top's run was ended after 27 minutes by the out-of-memory killer (its process held 19 GB
beside the A top's release run, the B top's record run and CI), with every check that had ended passing. The
time left in that session was shorter than a top's run, and it was not started again there.

``make handoff HANDOFF_RUN=release_1_0_1 THREADS=2``, started in the release's build folder, re-ran the
partition's flow and the top's up to the clock tree, since each stage's stamp holds the thread count. It was
stopped at the top's clock tree. The partition's ``final.def``, ``final.gds``, netlist, LEF and three Liberty
views, and the top's synthesized netlist and placed DEF, came out byte for byte as before, and the top's final
files were not written. The hand-off views of the new layouts were written by the release run (above).

Verdicts (first attempt)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict at the release bars
     - Time
   * - ``ptu_part``
     - SIGNOFF PASS, 29 checks; not applicable: frozen, antenna, rebuilt, levels, faults
     - 33 minutes
   * - ``ptu_part_b``
     - SIGNOFF PASS, 30 checks (frozen against A: no cell added, removed, moved or resized); not applicable:
       antenna, rebuilt, levels, faults
     - 37 minutes (side by side with ``ptu_part``)
   * - ``ptu_top``
     - SIGNOFF PASS, 30 checks; not applicable: frozen, antenna, rebuilt, faults; record 20 of 20 items
     - 203 minutes (beside the B top's record run)
   * - ``ptu_top_b``
     - not run to its end (out of memory after 27 minutes)
     - none

Both partitions met all 18 record items and caught 30 of 30 mutants and 18 of 20 control mutants by the top-level
testbench alone, with the survivors 94 (``up_read_0``) and 109 (``ctl_first``); the B partition caught its clamp
constant (19). Their figures equal those of ``record_1_0_1``: setup +47.1 ps at SS, hold +10.3 ps (A) and
+10.8 ps (B) at FF, static drop 0.72% (5.05 mV), 65.96 mW, 4,248.0 um2 of cells, port skew 14.5 ps, DRC 0.

Own checks (first attempt)
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make own-checks`` in the release's build folder (16 minutes) passed on both steppings except the IR sums,
which need the tops' release reports. The A sum, run afterwards by hand with the make file's command on the
release reports, met: 0.72% of 2.0% in the partition and 0.65% of 1.0% in the top, 1.37% of 3.0%. The other own
checks: scan shift through 4 partition and 37 top chains, the four-state reset
simulation, flat timing in 4 of 4 mode-corner sessions (A: func slow setup +29.8 ps, hold +14.0 ps; B: +29.7
ps, +12.9 ps; port registers within 33.8 ps of their mean), the targets (partition utilization 56.5%, spares
3.02% and 3.28%, SLVT 6.6% and 22.1%, widest channel 9.97 um), the spare counts (6 gates; 13 gates and 3 flops)
and the base-layer XOR (0 differences on 17 layers at both levels). The own checks ran while the hand-off's
rebuild of the partition ran, whose results were byte for byte the same.

Release 1.1
===========

Release 1.1 is the top of release 1.0.1 on a narrower outline, with its hold repair after routing on the
sign-off's parasitics (run record Top: outline of release 1.1); the RTL and both partitions are unchanged. It
is judged as 1.0.1 was: the whole sign-off of ``ptu_part``, ``ptu_part_b``, ``ptu_top`` and ``ptu_top_b`` at the
release bars (``signoff run --release``), in a clean clone with its build folder an empty link to a cache
folder, and the own checks on both steppings. The release run ``release_1_1`` passed at all four levels with
every own check passing, and release 1.1 is declared.

Record
------

The record that the release run compares with was renewed on the same layouts by ``record_1_1`` (each top's
``signoff run --record -j 7`` at the ordinary bars, rows in f247062 and c7ba31e): ``ptu_top`` SIGNOFF PASS, 29
checks in 84 minutes; ``ptu_top_b`` SIGNOFF PASS, 30 checks in 88 minutes. The partitions' rows are those of
release 1.0.1, whose layouts they still are.

Release run
-----------

``release_1_1``: a clean clone of 3d2eaad, whose build folder is a link to an empty cache folder, and one
command, ``make release THREADS=4 RELEASE_JOBS=7``, started at 00:54 UTC at the opening of a session with
nothing else on the machine (15 cores, 47 GB). The command:

- built both levels of both steppings from their sources in 15 minutes; the four ``final.def`` digests equal
  those of the record's build (``ptu_part`` eabc6bf9, ``ptu_part_b`` 3a523377, ``ptu_top`` 018e291b,
  ``ptu_top_b`` dc4e7a6b);
- ran the partitions' release runs side by side on seven threads each (19 and 21 minutes), then the tops'
  (52 and 53 minutes), each with its own ``--out``;
- ran ``make own-checks`` (4 minutes), and exited 0 after 93 minutes in all.

The run was faster than ``release_1_0_1`` (232 minutes) on the same command: this machine took 15 minutes for
the build where the earlier one took 25, and the tops' sign-offs 53 minutes where they took 161. The used
memory, logged once a minute from 01:09, peaked at 38.1 GB during the tops' runs.

``make handoff HANDOFF_RUN=release_1_1 THREADS=4`` ran in the same build folder while the partitions' runs ran
(5 minutes): it wrote the 14 files of each stepping and level with manifests that name 3d2eaad and the run, and
39 read-back checks passed at each of the four levels. The four manifests, with each file's size and SHA-256,
are kept in ``runs/handoff_release_1_1/``: copies of what ``flow/handoff_manifest.py`` wrote in the release build.

The commits after 3d2eaad change the documents, ``README.md`` and ``runs/`` only; no input of the build or of
the sign-off changed.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict at the release bars
     - Time
   * - ``ptu_part``
     - SIGNOFF PASS, 29 checks; not applicable: frozen, antenna, rebuilt, levels, faults; record 18 of 18 items
     - 19 minutes
   * - ``ptu_part_b``
     - SIGNOFF PASS, 30 checks (frozen against A: 7 of 7 items, 0 changes); not applicable: antenna, rebuilt,
       levels, faults; record 18 of 18 items
     - 21 minutes (side by side with ``ptu_part``)
   * - ``ptu_top``
     - SIGNOFF PASS, 30 checks; not applicable: frozen, antenna, rebuilt, faults; record 20 of 20 items
     - 52 minutes
   * - ``ptu_top_b``
     - SIGNOFF PASS, 31 checks (frozen against A: 7 of 7 items, 0 changes); not applicable: antenna, rebuilt,
       faults; record 20 of 20 items
     - 53 minutes (side by side with ``ptu_top``)

Excerpt of the A top's sign-off log in the release run: each check's verdict line, with the seconds from the
run's start at which it ended.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 45 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    9 of 9 items passed, 163 s
   PASS  equiv        6 of 6 items passed, 256 s
   PASS  placement    4 of 4 items passed, 300 s
   PASS  bench        15 of 15 items passed, 373 s
   PASS  rtl          6 of 6 items passed, 382 s
   PASS  coverage     3 of 3 items passed, 397 s
   PASS  grid         7 of 7 items passed, 590 s
   PASS  parasitics   3 of 3 items passed, 596 s
   PASS  electrical   19 of 19 items passed, 596 s
   PASS  slack        42 of 42 items passed, 600 s
   PASS  corners      11 of 11 items passed, 604 s
   PASS  lvs          7 of 7 items passed, 655 s
   PASS  macros       7 of 7 items passed, 859 s
   PASS  power        4 of 4 items passed, 863 s
   PASS  gatesim      22 of 22 items passed, 1170 s
   PASS  ir           2 of 2 items passed, 1523 s
   PASS  routing      6 of 6 items passed, 1744 s
   PASS  exceptions   3 of 3 items passed, 1775 s
   PASS  constrained  19 of 19 items passed, 1775 s
   PASS  clocks       16 of 16 items passed, 1775 s
   PASS  sdc          23 of 23 items passed, 1776 s
   PASS  mutants      2 of 2 items passed, 2544 s
   PASS  drc          3 of 3 items passed, 3124 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ptu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The worst ends: setup at SS ``pair_in_valid`` to ``u_in_seq/res_after`` at both tops (+24.0 ps in A, +20.9 ps
in B); hold at FF ``u_row0/part_wt_data[126]`` to ``u_part1/wt_data[126]`` at both tops (+10.2 ps), and
``ctl_hsel`` to ``hidden_select`` in the partitions (+10.3 and +10.8 ps).

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ptu_part``
     - ``ptu_part_b``
     - ``ptu_top``
     - ``ptu_top_b``
   * - setup slack, SS
     - +47.1 ps
     - +47.1 ps
     - +24.0 ps
     - +20.9 ps
   * - hold slack, FF
     - +10.3 ps
     - +10.8 ps
     - +10.2 ps
     - +10.2 ps
   * - static drop
     - 0.72% (5.05 mV)
     - 0.72% (5.05 mV)
     - 0.385% (2.70 mV)
     - 0.385% (2.70 mV)
   * - power, workload
     - 65.96 mW
     - 65.96 mW
     - 541.2 mW
     - 541.2 mW
   * - cells
     - 4,248.0 um2
     - 4,248.0 um2
     - 8,519.5 um2
     - 8,519.5 um2
   * - die
     - 19,359 um2
     - 19,359 um2
     - 199,365 um2
     - 199,365 um2
   * - port skew, core_clk at SS
     - 14.5 ps
     - 14.5 ps
     - 25.9 ps
     - 25.9 ps
   * - lines, branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - mutants, control mutants (top-level testbench alone)
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - DRC in the sampled windows
     - 0 (42 of 209 windows)
     - 0 (42 of 209 windows)
     - 0 (406 of 2,028 windows)
     - 0 (406 of 2,028 windows)

The survivors are those of 1.0.1: 30, 96 and 102 at the A top, 31, 96 and 102 at the B top, and 94
(``up_read_0``) and 109 (``ctl_first``) at both partitions; each is proved unable to change a port in
functional operation, by the proofs that CI runs on the A sources; ``tests/mutants/prove_b.sh`` ran the same
four proofs on the B sources of the release build after the release run, and all four passed (11 minutes, 20.1
GB of used memory at the most).

Own checks
~~~~~~~~~~

``make own-checks`` at the end of the command passed on both steppings:

- IR sums: 0.72% in the partition and 0.39% in the top, 1.11% of 3.0%, at both steppings;
- scan shift through 4 partition and 37 top chains, and the four-state reset simulation;
- flat timing in 4 of 4 mode-corner sessions (func slow setup +24.8 ps, hold +30.5 ps, at both steppings; the
  3,402 port registers within 21.5 ps of their mean);
- targets: partition utilization 56.5%, spares 3.02% and 3.29%, SLVT 6.6% and 13.8%, widest channel 9.96 um;
- the B changes: 6 spare gates in the partition and 21 gates and 3 flops in the top, with 0 cells added,
  removed, moved or changed, and the base-layer XOR at 0 differences on 17 and 18 layers.

``signoff/pending`` stayed empty.

Before and after
----------------

Release 1.0.1 (``release_1_0_1``) against release 1.1 (``release_1_1``). The partitions are the same layouts in
both, and their figures are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0.1
     - release 1.1
   * - top die
     - 219,647 um2 (281.880 x 779.220 um)
     - 199,365 um2 (255.852 x 779.220 um), goal at most 200,000 um2
   * - setup slack at SS, A top
     - +28.8 ps
     - +24.0 ps
   * - setup slack at SS, B top
     - +25.7 ps
     - +20.9 ps
   * - hold slack at FF, both tops
     - +0.8 ps
     - +10.2 ps
   * - static drop, top
     - 0.65% (4.53 mV)
     - 0.385% (2.70 mV)
   * - static drop, both levels
     - 1.37% of 3.0%
     - 1.11% of 3.0%
   * - power, workload
     - 541.9 mW
     - 541.2 mW
   * - top cells
     - 8,330.3 um2
     - 8,519.5 um2
   * - top spares, SLVT share
     - 3.28%, 22.1%
     - 3.29%, 13.8%
   * - widest channel between partitions
     - 9.97 um
     - 9.96 um
   * - port skew at the top, core_clk at SS
     - 23.0 ps
     - 25.9 ps
   * - flat timing, port registers from their mean
     - within 33.8 ps
     - within 21.5 ps
   * - spare cells the B top's change takes
     - 13 gates and 3 flops
     - 21 gates and 3 flops
   * - DRC windows sampled at the top
     - 453 of 2,262
     - 406 of 2,028
   * - whole command ``make release THREADS=4 RELEASE_JOBS=7``
     - 232 minutes
     - 93 minutes (another machine of the same kind)

Setup at SS is 4.8 ps below 1.0.1 at the A top and 4.8 ps at the B top: the ``pair_in_valid`` path ends in a
hold cell from the repair before routing, and the weight inputs' paths at SS are about 20 ps longer (run record
Top: outline of release 1.1).

More DRC draws
--------------

The sign-off checks a sample of each die's 10 um windows, a fifth of them on these dies, and ``--seed N`` draws
another sample. After the release, more draws were run on the release's layouts: a clean clone of 3d2eaad (the
release run's commit), rebuilt by ``make all b-sources THREADS=4`` into an empty build folder on a replaced
machine of the same kind in about 14 minutes, with the four ``final.def`` digests of the release (``ptu_part``
eabc6bf9, ``ptu_part_b`` 3a523377, ``ptu_top`` 018e291b, ``ptu_top_b`` dc4e7a6b). Each draw is ``signoff run
signoff/LEVEL.toml --only drc [--seed N] -j 7`` with its own ``--out``, two levels side by side, as ``make
drc-draws`` now runs them. Seed 0 stands for the draw without ``--seed``, the one that every sign-off run makes;
its windows were not compared with those of ``release_1_1``'s own run, whose window files are not kept.
``scripts/drc_windows.py`` gives each window that a draw clipped a signature from its shapes, so that a window
drawn twice is counted once, and reads each draw's verdict from its report; it exited 1 on a folder without a
report, on a folder holding 3 of a draw's 406 windows and on a report whose drc verdict was set to fail. Its
outputs are in ``runs/drc_draws_1_1/``.

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Each draw
     - Windows checked together
     - Time a draw, seven threads
   * - ``ptu_top``
     - seeds 0 to 3
     - drc PASS, 0 violations in 406 of 2,028 windows
     - 898 of 2,028 (44.3%); the draws added 406, 189, 164 and 139
     - 33 to 35 minutes
   * - ``ptu_top_b``
     - seeds 0 to 3
     - drc PASS, 0 violations in 406 of 2,028 windows
     - 898 of 2,028 (44.3%)
     - 33 to 35 minutes
   * - ``ptu_part``
     - seeds 0 to 7
     - drc PASS, 0 violations in 42 of 209 windows
     - 100 of 209 (47.8%); the draws added 42, 22, 15, 9, 4, 4, 1 and 3
     - 4 to 5 minutes
   * - ``ptu_part_b``
     - seeds 0 to 7
     - drc PASS, 0 violations in 42 of 209 windows
     - 100 of 209 (47.8%)
     - 4 to 5 minutes

Every draw passed. The draws overlap more than independent samples would (two draws of 406 of 2,028 windows
share 217, against about 81 by chance), and on the partition the union stopped near half of the die: the last
four draws added 12 windows. More seeds would therefore not reach the whole die. Each draw's process held about
4 GB. The other halves of the dies were not checked by the deck.

Not run
-------

The DRC deck ran on the sign-off's samples of windows at each level, its rule for ASAP7 dies, not on the whole
die: in the release run on a fifth of each die's windows, and with the draws above on 44.3% of the top's and
47.8% of the partition's. Scan capture was not simulated.
