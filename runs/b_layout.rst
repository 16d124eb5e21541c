B stepping: layout of the metal-only changes
============================================

The B stepping is made by two make stages on the routed A databases. ``make part-b``
rewires spare cells of the routed partition for half-to-even rounding and writes the
partition's B database, DEF, netlist and GDS, and its timing views at the three corners.
``make top-b`` then rewires spare cells of the routed top for the sticky saturation flag,
times it with the partition's B views, and draws it with the partition's B GDS in all
eight places. Both stages also synthesize the patched sources, which the B sign-off
compares with the changed netlists, and compare the changed DEF and GDS with those of A.
``make part-b-check`` runs the XOR once on a copy of the partition's B GDS with one cell
moved, and proves the changed partition equal to the patched RTL.

The runs were made in a separate build folder from a copy of the working tree at
1c98b90, with the ECO stage files and the B sources of ``eco/b_sources.mk`` not yet
committed. ``eco/eco.mk`` reads ``eco/b_sources.mk`` for the patched sources. The top
patch in that copy clears the flag on the core reset and as a layer starts.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Outcome
   * - ``part_b_1``
     - ``make part-b part-b-check`` on the routed partition
     - passes, 6 spare gates
   * - ``top_b_1``
     - ``make top-b`` with a flag that only the core reset clears
     - passes, 11 spare gates and 3 spare flops
   * - ``top_b_2``
     - ``make top-b`` with a flag that the core reset and a layer start clear
     - passes, 15 spare gates and 3 spare flops
   * - ``b_clean_1``
     - ``make part-b part-b-check top-b`` into an empty build folder, A included
     - passes in 9 minutes on four threads, with the figures of ``part_b_1`` and
       ``top_b_2``, and a second call redoes nothing
   * - ``b_signoff_part_1``, ``b_signoff_top_1``
     - ``signoff run --only`` on the B configurations
     - every check that ran passes, apart from the top's bench goal, which needs the bench

Partition
---------

The script takes the same six spares as the trial (``spare_4_g2``, ``spare_5_g2``,
``spare_6_g2`` and ``spare_0_g2`` as NAND4xp75, ``spare_12_g3`` as NOR4xp75 and
``spare_14_g9`` as AO22x1). The 24 nets whose pins changed lost their wires and were
routed again with the six new ones. Timing comes from the layout tool's extraction, with
both corners in one session and the port budgets read on the extracted wires:

.. list-table::
   :header-rows: 1

   * - Figure (``part_b_1``)
     - A
     - B
   * - rounding stage setup slack, SS
     - 442.5 ps
     - 415.2 ps
   * - hold slack through the spares, FF
     - (none)
     - 65.9 ps
   * - setup WNS at SS, hold WNS at FF
     - 38.3 ps, 13.2 ps
     - 38.3 ps, 13.2 ps
   * - slew, load and fanout violations
     - 0
     - 0
   * - router markers
     - 0
     - 0
   * - cells, fill included
     - 81,350
     - 81,350, none added, removed, moved or changed
   * - nets rewired, nets created
     - (none)
     - 24 of 30,386, 6
   * - XOR below M1 against A
     - (none)
     - 17 layers, 0 differences

The comparison and the XOR end on these lines:

.. code-block:: text

   eco_ptu_part_b: PASS, 6 of 792 spare cells taken (6 gates, 0 flops, at most 30), 0 cells added, 0 removed, 0 moved or changed, 24 nets rewired, 0 unrouted
   xor_ptu_part_b: PASS, 17 base layers, 0 differences

The changed netlist was proved equal to the patched partition RTL with the scan enable
held low (``Verdict: EQUIVALENT (exit 0)``).

Top
---

The flag is held in ``spare_71_f1`` on a free-running ``core_clk`` leaf and synchronized
by ``spare_98_f0`` and ``spare_98_f1`` on ``cfg_clk`` leaves beside the register block. The
next flag is NOT ((NOT flag AND NOT set) OR reset OR layer start), built from an AO22 and
a NOR2 beside the flag flop. The layer start is taken from the QN of
``u_layer_ctl/layer_start`` and brought about 140 um to the flop through three spare
inverters, which also give it the true polarity. In ``top_b_1`` an AOI21 formed the next
flag from the reset alone, so the layer start costs four gates more.

.. list-table::
   :header-rows: 1

   * - Figure (``top_b_2``)
     - A
     - B
   * - spare cells
     - (none)
     - 15 gates (7 inverters that repeat wires), 3 flops
   * - setup slack through the spares, SS
     - (none)
     - 466.2 ps (into the flag flop)
   * - hold slack through the spares, FF
     - (none)
     - 24.2 ps (first synchronizer stage to the next flop of its scan chain,
       ``u_regs/reg_rdata[2]``)
   * - setup WNS at SS, hold WNS at FF
     - -91.27 ps, 8.80 ps
     - -91.42 ps, 8.80 ps
   * - slew, load and fanout violations
     - 0
     - 0
   * - router markers
     - 0
     - 0
   * - cells, fill included
     - 1,634,802
     - 1,634,802, none added, removed, moved or changed
   * - nets rewired, nets created
     - (none)
     - 25 of 58,330, 15
   * - XOR below M1 against A, partitions flattened
     - (none)
     - 17 layers, 0 differences

The A top of this copy misses setup by 91.3 ps on its own paths (the worst from
``core_rst_n`` into the core reset synchronizer), so its WNS is not a figure of the
change. It reads 0.16 ps worse after the change, and that path was not traced further.
The worst path through the spares keeps 466 ps. In ``top_b_1``, on an earlier A top, the
same figures were 491.5 ps and 25.2 ps.

The partition cell in the top's B GDS was compared with the partition's B GDS on every
layer and showed no difference. Against the partition's A GDS it shows 606, all of them
on M1 and the layers above, since the partition's own XOR finds none below.
The XOR of the whole top took about 2.5 minutes on four threads.

Sign-off tries
--------------

``signoff run --only`` was run on copies of the two configurations whose build paths
point at the separate build folder and whose design descriptions name its copy of the
B sources. ``lock`` was run on the configurations themselves.

.. list-table::
   :header-rows: 1

   * - Level
     - Checks that passed
     - Not passed
   * - ``ptu_part_b``
     - lock, design, size, structure, macros, crossings, frozen (7 items), equiv, routing,
       placement, goals (5 of 5)
     - (none)
   * - ``ptu_top_b``
     - lock, design, size, structure, crossings (10 items, the flag's among them), placement,
       frozen (7 items), equiv, macros (run on ``top_b_1``)
     - goals, 5 of 6: ``bench_token_cycles`` needs the bench, which was not run

The frozen figures were ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` at 0 on both levels, with 30 nets rerouted in the partition.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
   * - B partition GDS with ``INVx1_ASAP7_75t_R`` at (33.264, 0.540) moved by one site
       (``make part-b-check``)
     - ``xor: FAIL, 17 base layers, 44 differences``
   * - B partition DEF with ``spare_14_g9`` moved by one site
     - ``eco_ptu_part_b: FAIL, the cells differ``, ``cells_changed 1``
   * - B partition DEF with the wiring of ``eco_round_n`` removed
     - ``eco_ptu_part_b: FAIL, changed nets without wiring``
   * - B partition DEF with a limit of 5 spare cells
     - ``eco_ptu_part_b: FAIL, too many spare cells``

Sign-off of the B partition
---------------------------

``part_b_signoff_1`` ran the whole sign-off of ``signoff/ptu_part_b.toml`` on the B partition
that ``make part-b`` made from the signed-off A partition of ``part_signoff_4`` (checkout of
164ba65 with the build folder linked in, ``--record -j 10``, 15 minutes):

.. code-block:: text

   SIGNOFF PASS ptu_part_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_token_cycles=768 synth_cells=22698 die_area_um2=19359 cell_area_um2=4243.1
            power_mw=65.965 setup_slack_ns=0.043741 hold_slack_ns=0.0114

The frozen check (7 of 7: ports, clock tree, placement, base layers, pins, pin order and outline
against A's final DEF), the goals (5 of 5, no cell added, removed, moved or resized), the bench
with the B patch (15 of 15), the gate-level simulation and the equivalence with the synthesized
B sources pass. Setup and hold are those of A (+43.7 and +11.4 ps), since the rounding stage
keeps 415.2 ps. The whole sign-off of the B top was started after it and is recorded in
runs/whole_signoff.rst if it ended.

Not checked
-----------

- The crossings entry names the flag flop that the change takes (``spare_71_f1``). A
  different A placement can make the change take another flop, and the check then fails
  until the entry follows the change's summary.
- The top's changed netlist was not proved by the project's own equivalence job, which
  handles one clock. The sign-off's ``equiv`` compares it with the synthesized B sources.
- Shift-mode timing of the changed layouts was not looked at beyond the scan enable left
  free in the flow's own timing.
