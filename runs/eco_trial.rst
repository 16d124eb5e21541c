B stepping: trial of the metal-only changes
============================================

Both B-stepping changes were written as scripts that rewire spare cells on a copy of a
level's database, and were run with ``make eco-trial``. Each run adds no cell, moves
none and resizes none. Only the connections of spare gates, spare flops and the nets
that they tap change. The runs were:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Start
   * - ``eco_trial_1``
     - half-to-even rounding in the partition
     - routed partition of ``part_route_2``, then in ``build/ptu_part/final.odb``
   * - ``eco_trial_2``
     - sticky saturation flag in the top
     - placed top in ``build/ptu_top/7_place.odb``, built before the top RTL took its
       OUT_SCALE copy and the partition chain stages, so it is older than the RTL
   * - ``eco_trial_3``
     - sticky saturation flag in the top
     - placed top from a clean export of 5a01575 (``make top-place``), whose routed
       partition came out byte for byte equal to that of ``part_route_2``
   * - ``eco_trial_4``
     - half-to-even rounding in the partition
     - routed partition of 63daf21, with the floorplan sized from the routed layouts
   * - ``eco_trial_5``
     - sticky saturation flag in the top
     - routed top from a clean export of f75937d (``make top-final``, 11 minutes on four
       threads, setup +13.3 ps and hold +3.4 ps by the flow, no router marker)

The top's own routed database did not appear during the trial, so the routed top of
``eco_trial_5`` was built for it in the trial's folder. The scripts are
``eco/ptu_part_rounding.tcl`` and ``eco/ptu_top_saturation.tcl``, with their shared
procedures in ``eco/common.tcl``. The RTL patches are ``eco/ptu_part_rounding.patch`` and
``eco/ptu_top_saturation.patch``.

Rounding in the partition
-------------------------

The script finds the round bit by its register, ``u_requant/product[16]``. The kit's scan
flops have QN alone, so the bit is read inverted. Its net has one functional load, the B
input of the AO21 that forms the inverted rounding increment, and the scan input of the
next flop in the chain, which is left alone. The 16 sticky bits are sorted by position
and ORed four at a time by NAND4 gates on their QN nets. A NOR4 of the four groups gives
the inverted sticky term, and an AO22 beside the load forms
``(NOT lsb AND NOT sticky) OR NOT round``, the inverse of round AND (sticky OR lsb), which
takes the round bit's place at the AO21. Each spare is the nearest free one of its type.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Place (um)
     - Function
   * - ``spare_4_g2``, ``spare_5_g2``, ``spare_6_g2``, ``spare_3_g2``
     - NAND4xp75
     - (4.3, 3.5), (10.9, 3.5), (16.6, 3.5), (17.9, 6.2)
     - OR of four product bits each, bits ordered by x
   * - ``spare_12_g3``
     - NOR4xp75
     - (23.1, 9.5)
     - inverted sticky
   * - ``spare_14_g9``
     - AO22x1
     - (25.8, 15.4)
     - inverted round decision into the AO21

The kit has no x1 NAND4 or NOR4, so the clusters hold the xp75 sizes. Six spare gates
were used, and no flop. The wires of the 24 nets whose pins changed (the 16 sticky bits,
bits 16 and 17, and the tie nets of the six clusters) were destroyed, and these nets and
the six new ones were routed by an incremental global route and a detailed route. The router left no marker after three passes. Timing comes from the
layout tool's extraction of the changed database, with both corners in one session:

.. list-table::
   :header-rows: 1

   * - Figure
     - Start
     - After the change
   * - rounding stage setup slack, SS
     - 431.8 ps
     - 420.5 ps
   * - worst setup slack through the spares, SS
     - (none)
     - 420.5 ps
   * - worst hold slack through the spares, FF
     - (none)
     - 64.4 ps
   * - setup WNS of the partition, SS
     - 34.7 ps
     - 34.7 ps
   * - hold WNS of the partition, FF
     - 9.3 ps
     - 9.3 ps
   * - slew, load and fanout violations
     - 0
     - 0
   * - router markers
     - 0
     - 0

The path through the spares starts at ``product[9]`` and takes 155 ps in the three spare
gates, against the 195 to 290 ps that the design review estimated for the sticky tree:

.. code-block:: text

     2    3.8   73.8  115.3  429.2 ^ u_requant/product[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     1    3.0   62.8   49.4  478.6 v spare_6_g2/Y (NAND4xp75_ASAP7_75t_R)
     1    1.6   65.6   50.7  529.3 ^ spare_12_g3/Y (NOR4xp75_ASAP7_75t_R)
     1    1.1   27.0   55.0  584.4 ^ spare_14_g9/Y (AO22x1_ASAP7_75t_R)
     2    1.2   24.4   32.1  616.5 ^ _38764_/Y (AO21x1_ASAP7_75t_R)
                             420.5   slack (MET)

These are the trial figures that the design review asks for in its rows on the kept
product bits and on the rounding stage's reserve. The stage keeps 420 ps after the change. With this tree a reserve of about
200 ps in the A stepping would still cover it, and the 300 ps reserve covers it with
about 145 ps to spare.

The same script on the partition of 63daf21 (``eco_trial_4``), which has 80,843 cells
and a wider outline, used six spares of the same kinds and gave the same picture:

.. list-table::
   :header-rows: 1

   * - Figure
     - Start
     - After the change
   * - rounding stage setup slack, SS
     - 412.2 ps
     - 412.2 ps
   * - worst setup and hold slack through the spares
     - (none)
     - 424.4 ps at SS, 69.2 ps at FF
   * - setup WNS at SS, hold WNS at FF
     - 46.5 ps, 7.83 ps
     - 46.5 ps, 7.81 ps
   * - router markers, cells changed, nets rewired, XOR differences
     - (none)
     - 0, 0, 24 of 30,451, 0

Its proof against the patched RTL passed as well. The figures below are those of
``eco_trial_1``.

The changed DEF has the same 72,625 cells as the start, fill and taps included, in the
same places and orientations. Only the 24 rewired nets differ in wiring, out of 32,888,
and the supply nets are unchanged. Both DEFs were drawn to GDS by the flow's merge, and
the XOR of the two files on the 17 layers below M1 that they contain (well, fin, gate,
gate cut, active, select, LIG, LISD, V0, SDT, threshold implants, boundary and die area)
found no difference.

The changed netlist was proved equal to the partition RTL with the rounding patch
applied, by the equivalence job of ``tools/`` with the scan enable held low. The proof
needs the stages of a synthesis of the patched RTL as hints. With the A stepping's
stages it ended with no answer. The bench was then run against the model's
half-to-even outputs (``expected_even.hex`` in place of ``expected.hex`` in a copy of the
cases), on the RTL with both patches and on the same RTL with the changed partition
netlist in place of the partition RTL, in all eight instances. Both runs of
``+test=workload`` pass, the gate-level one in about a minute.

Saturation flag in the top
--------------------------

The script ORs the four registered saturation selects
(``u_out_arith/g_channel[n].u_channel/out_sat``) two at a time with NAND2 gates beside
each pair, qualifies them with the store write (``u_psum_tree/delay_valid[3]``, which
is ``result_valid``) in an OAI21, and holds the flag in a spare flop whose AOI21 input
gate also clears it with the core reset (the output of ``u_core_reset/timed_n[1]``).
Two spare flops on ``cfg_clk`` leaves beside the read data register form the
synchronizer. A NAND2 and a NOR4 decode offset 0x04 from ``reg_addr[5:2]`` with the
synchronized flag, and an AO22 ORs it into the read value of bit 5. That value enters
the read data register's input through the AND side of its AND-OR, which already gates
it with the access and the reset. The script takes that input as the one pin of the AND
side that no other bit shares, and stops if the cell is not an AO32 or if no single such
pin exists. Every tapped signal is taken from the copy behind its buffers that lies
nearest the new gate.

The first trial on the older placement met three faults, each fixed in the script:

- The nearest spare flop on ``core_clk`` sat on a leaf behind a write clock gate of the
  output store, so the flag would have stopped with that gate. Spare flops are now taken
  only where the clock reaches the port through buffers alone. Of the spare flops, 74 of
  236 in the older top placement, 40 of 234 in that of 5a01575 and 34 of 130 in the
  partition are behind clock gates, because the spare step puts each cluster on the clock
  net of its nearest register.
- The flag crosses about 300 um from the output path to the register block. A spare flop
  alone drove it with a slew of 1,136 ps at the synchronizer, against the library's
  limit of 320 ps. Any wire longer than 60 um is now cut by spare inverters, with one more
  where the polarity needs it.
- A NAND4 at the middle of the four saturation registers, which lie over 220 um in the
  older placement, broke the slew limit on two of them. The selects are now ORed in
  pairs beside their registers.

.. list-table::
   :header-rows: 1

   * - Figure (placement parasitics, ideal clocks)
     - ``eco_trial_2``
     - ``eco_trial_3``
   * - spare gates
     - 15 (8 of them inverters that repeat wires)
     - 11 (4 repeating inverters)
   * - spare flops
     - 3
     - 3
   * - worst setup slack through the spares, SS
     - 218.4 ps (flag into the first synchronizer stage, bounded at 1,000 ps)
     - 455.9 ps (the same path)
   * - setup slack into the flag flop, SS
     - 377.1 ps
     - 507.2 ps
   * - worst hold slack through the spares, FF
     - 24.7 ps (first stage to the next scan flop)
     - 23.7 ps (the same path)
   * - hold slack between the synchronizer stages, FF
     - 29.2 ps
     - 28.2 ps
   * - setup WNS of the top, SS, before and after
     - -502.4 ps, unchanged
     - 34.8 ps, unchanged
   * - slew, load and fanout violations, before and after
     - 16 and 16
     - 0 and 0
   * - cells compared with the start
     - 68,218, none changed
     - 67,392, none changed
   * - XOR below M1, partitions as empty cells
     - 17 layers, 0 differences
     - 17 layers, 0 differences

The older placement's WNS of -502.4 ps is its own path from ``u_layer_ctl/out_scale`` into
the output channel, which the OUT_SCALE copy of the current RTL removed. The crossing
into ``cfg_clk`` has no hold check, because the constraints declare none for it.

No spare flop of the routed top of ``eco_trial_5`` sits on ``cfg_clk``: 190 are on
free-running ``core_clk`` leaves and 42 behind clock gates, and the clusters beside the
register block are on leaves of the layer control's capture gate. Its placement shows the
same. The change as planned therefore does not fit this top, and the script stops with
``no spare flop on a cfg_clk leaf within 50 um of (40.068, 540.0)``. The spare step puts
each cluster's flops on the clock net of the nearest register, and near the register
block that is now a ``core_clk`` register. The A stepping needs a change there, so that
the clusters beside the register block take ``cfg_clk`` from its own registers and sit in
the ``cfg_clk`` chain.

With ``ECO_CLOCK_MOVE=1`` the script instead moves the two nearest free spare flops onto
the nearest ``cfg_clk`` leaf (``clknet_leaf_10_cfg_clk``). That leaves both in their
``core_clk`` scan chains with a change of clock and no lockup, and adds two sinks to the
``cfg_clk`` tree, so it serves the trial only. The routed change then gave:

.. list-table::
   :header-rows: 1

   * - Figure (``eco_trial_5``, extracted, propagated clocks)
     - Start
     - After the change
   * - spare gates and flops
     - (none)
     - 11 gates (3 repeating inverters), 3 flops, 2 of them moved to ``cfg_clk``
   * - worst setup slack through the spares, SS
     - (none)
     - 492.8 ps (into the flag flop)
   * - worst hold slack through the spares, FF
     - (none)
     - 28.1 ps (between the synchronizer stages)
   * - setup WNS at SS, hold WNS at FF
     - 13.26 ps, 3.37 ps
     - 13.27 ps, 3.37 ps
   * - slew, load and fanout violations
     - 0
     - 0
   * - router markers
     - 0
     - 0
   * - cells, fill included, and nets rewired
     - 1,637,099
     - none changed, 24 of 56,501 nets rewired
   * - XOR below M1, partitions as empty cells
     - (none)
     - 17 layers, 0 differences

Functional checks
~~~~~~~~~~~~~~~~~

The patched top RTL was run in the bench against the half-to-even outputs.
``+test=workload`` passes. ``+test=regs`` fails on exactly two lines, both at the STATUS
read after the ``corners`` layer, which saturates about a quarter of its outputs:

.. code-block:: text

   BENCH FAIL cycle 127843: STATUS reserved bits read 00000022
   BENCH FAIL cycle 127843: TILES = 0 with REUSE after two layers: STATUS reads 00000022, expected 00000002 under mask ffffffff

So the flag sets on saturated outputs and reads back in bit 5, and the bench as it
stands requires that bit to read 0. The changed netlists of ``eco_trial_3`` (the top, with
the changed partition netlist in all eight instances) were built into the bench with the
simulator that the sign-off uses for benches, in two states (26 minutes to build).
``+test=workload`` passes against the half-to-even outputs in 7 minutes, and
``+test=regs`` fails on the same two lines, at the same cycle and with the same value, as
the patched RTL. A four-state run of the same netlists cannot judge them, because the bench's
register-port monitor (``reg_rdata changed between acknowledges``) fails on the unchanged
placed top netlist there as well.

The B stepping needs a bench that expects bit 5 to set, and the interface specification
still gives the rounding as half up and bit 5 as reserved.

Trials on the rebuilt levels
----------------------------

Both changes were run again with ``make eco-trial`` on the levels rebuilt with the spare
step that takes ungated clocks and puts the clusters beside the register block on
``cfg_clk``: the routed partition of the whole sign-off run ``part_signoff_3`` and the
routed top of ``top_route_2`` (commit 9a7d72e for both layouts, the top taken from its
final database before the timing ECO stage was added). The runs are ``eco_trial_6``
(rounding) and ``eco_trial_7`` (saturation flag). The flag's script found spare flops on
``cfg_clk`` leaves beside the register block, so nothing was moved between clocks.

.. list-table::
   :header-rows: 1

   * - Figure (extracted, propagated clocks)
     - ``eco_trial_6``, partition
     - ``eco_trial_7``, top
   * - spare gates and flops
     - 6 gates
     - 11 gates, 3 flops (none moved to another clock)
   * - slack of the changed paths, SS
     - 415.5 ps on the rounding stage (444.5 ps before)
     - 420.3 ps
   * - hold slack of the changed paths, FF
     - 65.1 ps
     - 18.9 ps
   * - setup WNS at SS, hold WNS at FF, before and after
     - 36.76 and 10.86 ps, unchanged
     - 8.27 and 1.57 ps, 8.27 and 1.57 ps
   * - router markers
     - 0
     - 0
   * - cells compared with the start, fill included
     - 81,435, none added, removed or changed
     - 1,631,118, none added, removed or changed
   * - nets created, nets rewired
     - 6, 24 of 30,298
     - 11, 24 of 57,728
   * - XOR below M1
     - 17 layers, 0 differences
     - 17 layers, 0 differences (partitions as empty cells)
   * - proof against the patched RTL
     - equivalent
     - not run (the top's trial has no proof target)

The bench's ``+test=workload`` passes on the RTL with both patches and on that RTL with
the changed partition netlist in all eight instances (``eco_trial_6``), with 768 cycles a
token. Both changes fit the specification's 30 spare gates with room, and the A stepping
needs no further change for them.

Checks seen to fail
-------------------

Each check that the trial adds was run once on a bad input:

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
   * - changed partition DEF with one filler moved by one site
     - comparison fails, ``cells_changed 1``
   * - changed partition GDS with one fin rectangle added
     - XOR fails, ``layer 2/0 ... xor 1``
   * - changed netlist against the unpatched RTL, with either set of hints
     - no proof (exit 2), the target fails
   * - unchanged netlist against the patched RTL, with either set of hints
     - no proof (exit 2), the target fails
   * - unchanged partition netlist in the bench against the half-to-even outputs
     - fails from token 0, beat 0 on
   * - unpatched RTL against the half-to-even outputs
     - fails from token 0, beat 0 on
   * - patched RTL against the committed half-up outputs
     - fails from token 0, beat 0 on
   * - unchanged top and partition netlists of 5a01575 in the two-state bench
     - ``+test=workload`` fails from token 0, beat 0 on against the half-to-even
       outputs, and ``+test=regs`` passes with the committed cases, bit 5 staying 0

The equivalence job never gave a counterexample for the A and B netlists. It tells them
apart only by finding no proof.

Not checked
-----------

- Only ``eco_trial_5`` was routed and extracted, and only with the clock move. The
  figures of ``eco_trial_2`` and ``eco_trial_3`` rest on placement estimates with ideal
  clocks. Hold between the synchronizer stages keeps 28 ps in all three. A metal-only
  change cannot repair a hold miss there except with spare gates as delay.
- The changed top netlists were not proved, because the equivalence recipe of ``tools/``
  handles one clock. Only the netlists of ``eco_trial_3`` were simulated, and only with
  ``+test=workload`` and ``+test=regs``.
- The sign-off was not run on either changed database. No B-stepping configuration with
  a ``[frozen]`` table exists yet. Its ``logic`` item compares the logic with the start,
  which the rewired spares change by design.
- Shift-mode timing, clock-domain crossings, DRC and LVS of the changed layouts, and a
  full bench on the changed partition netlist beyond ``+test=workload``.
