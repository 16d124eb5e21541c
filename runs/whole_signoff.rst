Whole sign-off of both levels
=============================

Both levels were rebuilt from their sources with the spare step that takes ungated clocks
(commit 9a7d72e, ``make top-gds part-abstract``) and signed off whole, the partition first,
since the top's check of its levels reads the partition's run. Each run was
``signoff run signoff/LEVEL.toml --record -j 8 --out build/signoff/LEVEL``, in both modes
and at the SS, TT and FF corners.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Failed checks
     - Time
   * - ``part_signoff_2``
     - ``ptu_part``
     - FAIL, 26 checks pass
     - equiv, only because the pending list still held the row of ``part_signoff_1``'s 29
       spare flops, under which nothing failed any more
     - 15 minutes
   * - ``part_signoff_3``
     - ``ptu_part``
     - PASS, 27 checks pass
     - none
     - 15 minutes
   * - ``top_signoff_1``
     - ``ptu_top``
     - FAIL, 26 checks pass
     - structure, slack, ir
     - 2 hours 38 minutes

The partition
-------------

``part_signoff_3`` is the partition's first SIGNOFF PASS. Its figures:

.. code-block:: text

   setup_slack_ns=0.041216 hold_slack_ns=0.00639 power_mw=65.96 cell_area_um2=4238
   bench_token_cycles=768 timed_endpoints=24536 exceptions=2
   SIGNOFF PASS ptu_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup fell from +53.0 ps in ``part_signoff_1`` to +41.2 ps and hold from +9.2 to +6.4 ps,
with the hold repair that mends only the ends under their margin (3f371a7) and the spare
flops moved off gated leaves. The DRC deck ran on 42 of 209 windows, as in every run here.

The top
-------

``top_signoff_1`` passed the logic, function, mutant, coverage, crossing, placement,
power, LVS, electrical, corner, clock, constraint, grid, routing, DRC (453 of 2,262 windows)
and level checks, and the partition's run was accepted by the level check. Three checks
failed:

.. code-block:: text

   FAIL  structure  fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1]
   FAIL  ir         fail drop/VDD: 1.1653 % (at most 1), 8.16 mV at u_part0 (103.734, 677.225)
                    fail drop/VSS: 1.3757 % (at most 1), 9.63 mV at u_part0 (103.734, 676.841)
   FAIL  slack      fail setup/func/SS: -0.003838 ns (at least 0), wt_data[110] to u_wt_dist/north_data[110]$_DFF_P_/D;
                    23 of 20058 endpoints miss, by 0.03612 ns in all

Structure
~~~~~~~~~

The register port takes byte addresses of 32-bit registers, and the interface
specification ignores address bits 1 and 0, so synthesis leaves them unread. They are
now listed under ``[[allow]]`` in the top's configuration with that reason (d9507a9).

Setup on the weight inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~

All 23 misses run from ``wt_data`` into ``u_wt_dist/north_data``, whose clock arrives
about 130 ps before the mean, through two hold cells (HB4xp67, about 110 ps each at SS)
that the hold repair put there. The flow's own extraction read these paths 11 to 25 ps
better than the sign-off (+8.3 ps), mostly because its session, with both corners loaded,
chose another reference register for the input delays. A timing ECO stage between detailed
route and finish now steps hold cells on every path under a 26 ps margin to the next
narrower cell in place (run record Top: timing ECO on the weight inputs). On the rebuilt top it made 36 swaps with
no router marker, and the flow's setup WNS at the slow corner went from +8.3 to +27.1 ps.

IR drop
~~~~~~~

The sign-off loads each partition instance with the 65.96 mW of the partition's own run, as
one current at the partition's centre. The drop is 8.16 mV on VDD and 9.63 mV on VSS at the
centres of the four west partitions, and 2.1 mV at those of the east partitions, which lie
under a pair of M7 straps. The core's M7 straps repeat every 10.8 um, and the two columns of
partitions stand 116.35 um apart, which is not a whole number of strap pitches, so the
middle of the west partitions falls 2.5 um from the nearest strap. The drop is local to the
joint between the strap grid and the partition's M6 pins there. Two changes were tried:

* A pair of M7 straps over the middle of every partition, drawn in the partitions' macro
  grid. The grid builder then cut the core straps over the partitions and left their
  supply pins unconnected (``PSM-0069``), so the change was taken back at once.
* A strap pitch of 10.576 um with an offset of 7.438 um, so that eleven pitches span the
  distance between the two columns and a VSS and VDD pair lies over the middle of every
  partition (``top_route_4``, settings not committed). The grid came out as planned, but
  the rebuilt top missed timing after detailed route by far more than before:

  .. code-block:: text

     setup_wns_ps_slow -43.0  hold_wns_ps_slow -38.7  hold_wns_ps_fast -16.8  (flow's extraction, 10_route)
     pair_out_data[24]: output external delay against spare_16_f0/CLK at 721.4 ps, the register mean is about 825 ps
     timing ECO: 275 endpoints under the margin, 251 left after 465 swaps

  The stage read the constraints again after routing, and the port delays then counted
  from a spare flop whose clock arrives about 100 ps before the mean, so every port path
  moved. The choice of that register in the flow's two-corner session, against the one
  the sign-off makes at one corner, is the same cause as the weight-input misses above.
  The pitch was taken back, and the rebuilt top of ``top_route_3`` came out as before.

The IR miss therefore stands in the pending list. The next changes are the reference
register of the flow's port delays, chosen the way the sign-off chooses it, and then the
strap pitch again.

After the timing ECO
--------------------

``top_signoff_2`` reran the checks that the timing ECO can change on the rebuilt top
(structure, equivalence, RTL, placement, power, LVS, electrical, parasitics, slack,
corners, clocks, constraints, exceptions, grid, IR, routing, macros and levels) with
``--only`` into ``build/signoff/ptu_top_eco``. The bench, coverage, mutants and gate-level
simulation were not rerun, since the RTL did not change and the equivalence check covers
the netlist, and neither was the DRC deck.

Results of ``top_signoff_2`` (started with ``-j 14``, stopped after 1 hour 25 minutes):

.. code-block:: text

   PASS  structure 7 of 7    PASS  equiv 6 of 6        PASS  placement 4 of 4   PASS  rtl 6 of 6
   PASS  grid 7 of 7         PASS  lvs 7 of 7          PASS  macros 7 of 7      PASS  drc 3 of 3
   PASS  electrical 13 of 13 PASS  parasitics 3 of 3   PASS  slack 42 of 42     PASS  corners 11 of 11
   PASS  power 4 of 4

Setup at SS is now +7.5 ps and hold at FF +7.2 ps (worst of the reports in both modes), so the
ECO mends all 23 misses, and the allowed address bits pass the structure check. The run was
stopped before the IR, clock, constraint, exception, routing and level checks reported. The IR
drop cannot have changed, since the ECO touches no supply shape, but that was not measured.

Partition after the flow's budget fix
-------------------------------------

The flow now reads the port budgets on its own wires (987bb3c), which changed the partition's
global route and everything after it, and so its views. The locked limits also gained the
outline as a goal on ``die_area_um2``. ``part_signoff_4`` ran the whole sign-off of the rebuilt
partition at fe0dfb3, from a checkout of that commit with the build folder linked in, with
``--record -j 6``, in 15 minutes:

.. code-block:: text

   SIGNOFF PASS ptu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_token_cycles=768 die_area_um2=19359 cell_area_um2=4243.1 power_mw=65.965
            setup_slack_ns=0.043741 hold_slack_ns=0.011404 timed_endpoints=24536

Setup is +43.7 ps at SS and hold +11.4 ps at FF, against +41.2 and +6.4 ps in ``part_signoff_3``,
and the outline goal passes (19,359 um2 against 19,360). The partition rebuilt at 5103358 gave
the same DEF and GDS byte for byte.

The top on its clock trunk
--------------------------

``top_corr_1`` and ``top_corr_2`` are ``--only`` runs of the top for the comparison with the
flow (runs/flow_correlation.rst). ``top_corr_1`` judged the top built at 61464c1, which has the
M7 straps derived from the partitions' middles but still the stock tree and the early-stopping
placement repair. Its IR check found no drop left under the pending rows: 0.61% on VDD
(4.24 mV) and 0.56% on VSS (3.91 mV), against 1.17% and 1.38% in ``top_signoff_1``. Its setup
missed by 84.5 ps, on the output stage's multipliers, which the placement repair had left
100 ps short. ``top_corr_2`` judged the top of b3127a7 (clock trunk, placement repair settings,
timing ECO with threshold swaps) and passed slack (42 of 42, setup +7.4 ps at SS on
``u_wt_dist/part[0]``, hold +2.2 ps at FF on ``u_wt_dist/north_data[113]``) and electrical (13
of 13).

The top signed off
------------------

``top_signoff_3`` ran the whole sign-off of the top of b3127a7 (clock trunk, placement repair
settings, timing ECO with threshold swaps; the same layout byte for byte as the flow builds at
9d926f2), from a checkout of 076b355 with the build folder linked in, with ``--record -j 12``,
in 1 hour 15 minutes, after ``part_signoff_4`` on the partition:

.. code-block:: text

   SIGNOFF PASS ptu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: bench_token_cycles=768 synth_cells=39331 die_area_um2=2.1965e+05 cell_area_um2=8427.5
            power_mw=542.11 setup_slack_ns=0.007432 hold_slack_ns=0.002218 timed_endpoints=40788
            exceptions=20 multicycles=3

.. list-table::
   :header-rows: 1

   * - Figure
     - top_signoff_1 (9a7d72e)
     - top_signoff_3 (b3127a7)
   * - setup at SS, func
     - -3.8 ps
     - +7.4 ps
   * - hold at FF
     - +7.2 ps (top_signoff_2)
     - +2.2 ps
   * - static drop, worst net
     - 1.38%
     - 0.73% (5.08 mV)
   * - port skew
     - not recorded
     - 28.7 ps
   * - clock latency at SS, core_clk
     - 840.6 ps
     - 888.2 ps
   * - power
     - 541.3 mW
     - 542.1 mW

The clock check passes with its port-register window (16 of 16 items), the exception check notes
that the multicycle path of the core reset's asynchronous stage to ``wt_ready`` needs the
project's proof, which ``tests/formal`` gives, and the levels check reads the partition's pass in
``part_signoff_4``. The IR sum of both levels, run from both reports, reads 0.59% in the
partition and 0.73% in the top, 1.31% together against 3.0%. The hold margin at FF fell from
+7.2 to +2.2 ps, on ``wt_data[113]`` to ``u_wt_dist/north_data[113]``: the timing ECO's threshold
swaps bought setup on the weight inputs, and the flow reads hold on those ends up to 7.9 ps
better than the sign-off (runs/flow_correlation.rst).

Not checked: the DRC deck ran on 453 of 2,262 windows, as the sign-off draws them, and the run
was made from the build folder of the session, not by ``make signoff`` from a clean checkout.

The B top signed off
--------------------

``top_b_signoff_1`` ran the whole sign-off of ``signoff/ptu_top_b.toml`` on the B top that
``make top-b`` made from the signed-off A top on the B partition's views (checkout of 1cda020,
``--record -j 12``, 72 minutes), after ``part_b_signoff_1``. A first start named the spare flop of
an earlier A placement in the flag's crossing entry and was stopped; the entry now names
``spare_72_f0``, the flop that the change takes on this A top.

.. code-block:: text

   SIGNOFF PASS ptu_top_b: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: bench_token_cycles=768 synth_cells=39595 die_area_um2=2.1965e+05 cell_area_um2=8427.5
            power_mw=542.11 setup_slack_ns=0.004929 hold_slack_ns=0.002238 timed_endpoints=40794

The frozen check against A's final DEF, the goals (no cell added, removed, moved or resized),
the B bench and the levels check with the B partition's pass all pass. Setup is 2.5 ps below A's
(+4.9 against +7.4 ps) and hold is A's (+2.2 ps).

The release run
---------------

``release_1_0`` ran the whole sign-off of all four levels again by ``make signoff`` in a clean checkout of
0488562 with an empty build folder, on the top with the hold repair after routing (run record Release 1.0).
It replaces the runs above as the record of ``runs/signoff.csv``.
