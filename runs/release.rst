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
