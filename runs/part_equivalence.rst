Partition: equivalence of the placed netlist
============================================

Run ``part_equivalence_1`` built the partition from a clean export of commit 9c8a012 with
``make ci-flow``, which took it through synthesis, floorplan, scan swap, global
placement, spare cells, scan stitching, detailed placement and the target check, and
then ran ``make part-equivalence``. The whole call took 62 seconds on four threads. The
comparison proved ``build/ptu_part/7_place.v`` equal to the partition's RTL in 16
seconds, with a peak of 0.8 GB.

Setup
-----

The reference is a flat, unoptimized form of the RTL files that the design description
lists, written by synthesis without any mapping. The placed netlist holds the 5,388
functional registers as scan flops in four chains, 65 spare clusters of ten gates, two
scan flops and a tie cell, and 2,706 tap cells. The comparison is set up as
follows:

- ``scan_en`` is held low, so only the functional mode is compared.
- ``scan_out`` is taken off the reference and off a copy of the netlist, because the RTL
  ties it low while the netlist drives it from the chains. The copy turns the port into
  an internal wire, and the target stops if the port is still there afterwards.
- The nine memories are compared at their pins.
- Registers are matched by behaviour rather than by name. Every power-up state of the
  netlist must act as some power-up state of the RTL from the first cycle on, and an
  unknown value in the reference must be matched whatever it holds.
- The tap cells are dropped. The spare gates, spare flops and tie cells reach no output
  or memory pin while ``scan_en`` is low, so they need no counterpart.
- The intermediate netlists that synthesis keeps in ``stages`` guide the search. They are
  not trusted, and the checker replays its proof before it passes.
- A run ends after 300 seconds as no answer.

Only a proof passes. A difference, no answer, a time-out or a refused job, library or
netlist ends the target with a non-zero status, and a second call with unchanged
netlist, RTL and job does not rerun it.

Results
-------

Each row except the first was run once to see the check fail. The rows marked by hand
were run on the job of the passing run with one line changed, the others through the
make target on a copy in the build folder.

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
     - Time
   * - placed netlist at 9c8a012
     - proved equal, 97 outputs and 1,249 memory pins compared, 5,428 register bits
       in the reference and 5,537 in the netlist
     - 16 s
   * - copy with ``_31245_`` changed from AND2x2 to OR2x2
     - not equal, with a trace that differs on ``psum_data[11]`` after 193 cycles, and
       the target failed with status 2
     - 61 s
   * - copy with a second space in the ``scan_out`` declaration
     - stopped before the comparison with ``equivalence: scan_out is still a port of
       the netlist copy``
     - 1 s
   * - registers paired by name (by hand)
     - no answer, 187 register bits of the reference found no partner
     - 75 s
   * - no intermediate netlists as hints (by hand)
     - no answer
     - 54 s
   * - time budget of 3 s (by hand)
     - no answer
     - 3 s
   * - one of the fifteen cell libraries left out (by hand)
     - netlist refused for an undefined cell
     - 1 s

The two trial jobs that ended with no answer set the job as it stands. Registers are left
free, and the intermediate netlists of synthesis are passed as hints. The checker's own
lines for these runs are kept with the tool notes under ``tools/logs``.

Not checked
-----------

- The scan mode is not compared, since ``scan_en`` is held low. The chains, the spare
  flops on them and ``scan_out`` are covered only by the target check's chain counts,
  and no scan shift simulation of the placed netlist was run.
- The netlists after the clock tree, routing and the final stage are not compared by this
  target, and neither is the top.
- The reference is written by the same program that synthesizes the partition. A reading
  of the RTL that both get wrong in the same way would not show here. The RTL
  testbench, which runs in another simulator, covers this only in part.
- The partition has one clock, so no clock crossing is judged. The check of pulses on
  clocks and resets is a best-effort guard.

No fault was found in the RTL, the constraints or the layout scripts.
