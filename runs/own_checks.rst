Own checks: scan shift, reset test, flat timing and targets
============================================================

``make own-checks`` runs the project's checks of what the sign-off does not measure. Each check
prints its figure in one line, exits non-zero on a miss or when it cannot run, and keeps its row
in ``signoff/pending`` under its own key while it misses.

Run ``own_checks_1`` built a clean export of commit 0f6ae6c in a folder of its own with ``make
part-final part-abstract top-place`` on four threads (6 minutes), which routed the partition and
placed the top, and then ran ``make own-checks`` there (32 s, 3 s of it the partition's
extraction). Its rows were copied into ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Key
     - Input
     - Figure
     - Outcome
   * - ``scan_ptu_part``
     - routed partition netlist
     - 4 chains of 1,379 to 1,380 flops, 2 of them inverting, deliver the pattern after exactly
       their length
     - pass
   * - ``scan_ptu_top``
     - placed top netlist with the routed partition netlist
     - 37 chains of 173 to 2,326 flops, 17 of them inverting, deliver the pattern after exactly
       their length
     - pass
   * - ``xprop``
     - RTL of ``ptu_top``
     - control outputs known at every edge after both resets, 256 output beats and 2,084
       acknowledges with known data
     - pass
   * - ``flat_timing``
     - routed netlists and parasitics of both levels
     - no routed top
     - cannot run
   * - ``targets_ptu_part``
     - routed partition database
     - utilization 60.1%, SLVT 7.4% of 28,924 cells, spares 2.84% of 4,532 um2
     - miss on spares
   * - ``targets_ptu_top``
     - placed top database
     - SLVT 7.0% of 48,350 cells, spares 2.89% of 8,022 um2, 10 channels, widest 10.00 um
     - miss on spares
   * - ``ir_drop``
     - sign-off reports of both levels
     - no report with an ``ir`` check
     - cannot run

Scan shift
----------

``scripts/scan_shift.py`` reads the level's netlist and, at the top, the partition's netlist for
every ``ptu_part`` instance. It traces each chain from its ``scan_in`` bit through buffers and
inverters to the scan input of the next flop, through the D pin of a plain flop (the top's chain
stages), and through each partition from its ``scan_in`` to its ``scan_out`` pin. The chain order
comes from the netlist alone. The trace gives each chain's length and whether it inverts, since
every SDFH flop inverts and so do the inverters that repair put in. It fails on a fork, a loop,
an open end or a chain that ends on another port. At the top, chain 4p+k must pass chain k of
``u_part<p>`` and be two flops longer than it.

The simulator then shifts a random pattern into all chains at once, with ``scan_en`` high and
both clocks at 100 MHz, from an unknown start. The cells are modelled from their slow Liberty
functions (``scripts/cell_models.py``), with empty modules for taps, filler and decap. Every
bit from the chain's length on must equal the bit applied that many edges earlier, inverted where
the chain inverts, for at least 65 bits. A chain one flop too short or too long shows the wrong
bits, and an unknown bit never matches. The partition takes 3 s and the top 10 s.

The 32 chains through the partitions have 1,381 or 1,382 flops, the top's four ``core_clk``
chains 2,326 and its ``cfg_clk`` chain 173. An earlier run on the shared build folder read a top
that had been placed before the chain stages of 407ea8d entered the RTL, and its partition chains
were two flops short, so the check failed as it should.

Reset test
----------

``tests/xprop/ptu_top_xprop_tb.sv`` runs the RTL in four states. Every input except ``scan_en``
starts unknown, and the test first confirms that the registers do too, because a start at zero
would prove nothing. Both resets are then applied together at their minimum lengths, 5
``core_clk`` and 3 ``cfg_clk`` cycles. While a reset pin is low, its handshake outputs must be
low. From the edge at which each domain leaves reset, every output other than ``pair_out_data``
and ``reg_rdata`` must be known at every edge, and those two whenever ``pair_out_valid`` or
``reg_ack`` is high. Data inputs stay unknown whenever their valid or request is low. After reads
of every register the test commits the ``tiny`` case, loads its weights and streams its input, so
the output path carries all 256 beats of a layer while STATUS is read without pause. A watchdog
ends the run after 300 us. It takes 5 s.

Flat timing
-----------

``scripts/flat_timing.py`` runs ``scripts/flat_timing.tcl`` in two sessions for each mode and corner
(func and shift, slow and fast). Both read the corner's Liberty, both routed netlists and the top's
parasitics, and put the partition's parasitics under each of the eight instances with ``read_spef
-path``. The parasitics come from ``scripts/extract_spef.tcl`` on each level's ``final.odb``.

The first session reads the top's constraints with the clock tree built and writes them back with
``write_sdc``, with every reference pin of the port delays moved to the top's register nearest the
mean clock arrival of the top's own registers. The constraints take their reference from
``at_mean_arrival``, which averages over every register of the clock except macros. The top's
sign-off sees the partitions as macros, so its mean covers the top's 9,408 ``core_clk`` registers
only, while the flat design would add the 44,232 registers of the partitions. A register's arrival is
the midpoint of its early and late arrival on the rising edge, as the constraints take it. Only the
``core_clk`` reference moves, because the partitions have no ``cfg_clk`` register.

The second session reads the rewritten constraints. It cannot run when a reference pin is missing
or is not the register that the top's own registers give in that session. It fails on a loaded
driver without parasitics, on negative setup or hold slack anywhere, and when the clock reaches a
register on either side of a partition port more than 5% of the period from the mean of all of
them. The sign-off holds the port registers of one level to that window (30 ps or 5% of the period
at ASAP7, whichever is larger, read here as 50 ps in func and 500 ps in shift) but sees neither
level's registers from the other, and no document gives a limit across the levels. The line also
names each clock's reference and gives, for information, the spread of each partition's side alone
from its own mean. Within the partitions, every driver without parasitics drives nothing (spare
gates, unused full-adder carry outputs and memory outputs), and those are not counted.

Run ``flat_2`` ran the eight sessions at commit 0863343 on four threads (2 min 14 s), on the routed
top and partition in the shared build folder and the parasitics that ``make own-checks`` extracted
from them. Func slow misses and the other three sessions are met:

.. code-block:: text

   func slow MISS 0 loaded drivers without parasitics; core_clk ports against
     u_tok_store/half[1].bytes[39]$_DFF_P_/CLK (mean of 9408 top registers 792.5 ps, pin 737.5 to
     847.4 ps), cfg_clk ports against spare_6_f0/CLK (mean of 182 top registers 193.8 ps, pin 178.2
     to 209.4 ps); setup -2.8 ps, hold 13.3 ps; across partition ports setup 198.8 ps, hold 98.8 ps;
     clock at 3394 port registers 1329.3 to 1440.0 ps, 67.0 ps from their mean (window 50 ps), each
     partition's side alone 23.3 to 23.3 ps from its own mean
   func fast met ... core_clk ports against u_res_store/entry[1].quarter[2].word[35]$_DFF_P_/CLK
     (mean of 9408 top registers 461.9 ps, pin 429.9 to 494.0 ps) ... setup 181.3 ps, hold 1.6 ps
     ... 35.0 ps from their mean (window 50 ps), each partition's side alone 11.6 to 11.6 ps

Before the change the reference of the top's ports was a partition register, ``u_part4/v1_word[14]``
at the slow corner (760.5 to 875.4 ps) and ``u_part7/g_group[2].u_group/g_lane[1].u_lane/hold[12]``
at the fast one (441.4 to 507.2 ps). Every input of the top was therefore timed against a clock 28.0
ps later at slow than the top's own reference, and the worst setup path, ``wt_data[117]`` to
``u_wt_dist/north_data[117]``, showed -30.8 ps. The inputs now lose 23.0 ps of hold margin at slow
(the worst is ``wt_data[48]`` at 14.8 ps), which the old reference had hidden. The paths across the
partition ports are unchanged, and their five worst setup and hold paths are the same to 0.1 ps. The
constraints as written back, read with their references unchanged, gave the same figures and the
same path report at func slow as the committed ones, so ``write_sdc`` loses nothing that is timed
here.

.. list-table::
   :header-rows: 1

   * - Figure
     - func slow, before
     - func slow, after
     - func fast, before
     - func fast, after
   * - late arrival at the ``core_clk`` reference
     - 875.4 ps
     - 847.4 ps
     - 507.2 ps
     - 494.0 ps
   * - setup
     - -30.8 ps
     - -2.8 ps
     - 168.2 ps
     - 181.3 ps
   * - hold
     - 13.3 ps
     - 13.3 ps
     - 1.6 ps
     - 1.6 ps
   * - across partition ports, setup and hold
     - 198.8, 98.8 ps
     - 198.8, 98.8 ps
     - 540.7, 41.6 ps
     - 540.7, 41.6 ps
   * - clock window at 3,394 port registers
     - 67.0 ps
     - 67.0 ps
     - 35.0 ps
     - 35.0 ps
   * - outcome
     - miss
     - miss
     - met
     - met

The before figures are those of commit c63027d, whose own line at func fast was already met (the
earlier line of ``signoff/pending`` counted 194 loaded drivers). The shift sessions keep setup 624.7
ps and 811.1 ps and hold 13.3 ps and 1.6 ps, since their worst paths do not start at a port. The
paths across the partition ports keep at least 198.8 ps of setup and 41.6 ps of hold slack in every
session, so the partition's port budgets of 550 ps and 600 ps hold across the hierarchy.

The remaining -2.8 ps is the top's own. The top timed alone in the layout tool, with the
partition's slow Liberty view and the same parasitics, chooses the same reference and gives -2.8 ps
on the same path. The top's sign-off on the same routed top (``build/signoff/ptu_top``, func at SS)
misses on the same ports, with -3.8 ps from ``wt_data[110]`` to ``u_wt_dist/north_data[110]``,
against ``u_tok_store/half[1].bytes[140]`` and a mean of 840.6 ps. Its extraction sets via
resistances and this check's sets none, so the clock arrives about 48 ps earlier here. With the
sign-off's slow parasitics, the top alone gives a mean of 840.9 ps and -3.3 ps on ``wt_data[117]``.
The 50 ps window misses at slow by 17.0 ps. On its own, the top's side spreads 55.1 ps
from its mean and each partition's side 23.3 ps.

Which registers enter the window was checked on the func slow session. Of the 3,394 registers, 1,417
are on the top's side (1329.3 to 1421.1 ps) and 1,977 on the partitions' side (1380.4 to 1440.0
ps), and the earliest is on the top's side. The script counts both sides as it intends, and that
part is unchanged.

The check was seen to fail on three bad inputs in ``build/flat_work/bad``, run on func slow:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Outcome
   * - rewritten constraints with the reference of ``wt_data[117]`` renamed to a pin that does not
       exist
     - cannot run: the constraints are not read (``-reference_pin names nothing``)
   * - the constraints as written back before the move, with the partition register as reference
     - cannot run: the reference pin is not the top's own
   * - top parasitics without the net of ``input9909/Y``
     - miss: 1 loaded driver without parasitics

Note that the window reads the later of the two clock arrivals at each register. For these
rising-edge registers that is the falling edge, 500 ps after the rising one in func. On the rising
edge the same registers spread 53.2 ps at slow, so the verdict would be the same. The criterion was
left as it stands.

Before the top was routed, the script was run through to its verdict on the top's placed netlist
with parasitics estimated from the placement, which has no clock tree. All four sessions missed, as
they must, with clock arrivals spread over 25 ns on the unbuffered clock net and 120 loaded drivers
without parasitics on the top's side (its tie cells and input ports among them, which the estimate
leaves out).

Targets
-------

``scripts/own_targets.tcl`` reads a level's ``final.odb``, or its placed database while it has no
final one. Standard-cell area is every cell but macros, filler and decap, so taps, spares and
buffers count, as the plan defines utilization. The partition's utilization must be at least
56%, the floor that the die cost sets. Cells added by the clock tree and repair after placement
raise it, and whether that still routes is the router's question, so no upper bound is applied.
SLVT counts cells of the ``_SL`` flavour among the logic cells (taps and filler excluded). Spares
are the ``spare_*`` instances, against the whole standard-cell area. At the top, each pair of
facing partitions forms a channel, ten in all, and none may be wider than 10 um.

Both levels miss the spare share. In the partition the spares take 128.9 um2. Placement left
4,220 um2 of cells (3.05%), and the clock tree and repair brought it to 4,532 um2 (2.84%), 7.4%
more area where the spare step provides for 3.5%. Without the 78.9 um2 of taps the share would
be 2.89%, so the miss holds on either reading. At the top the placed share is 2.89% of all cell
area. The flow's target check at placement counts it against the area without taps (551
um2) and passes it at 3.1%, so the two checks disagree on the definition. The plan's definition
includes taps, and that is the one applied here.

Static drop
-----------

``scripts/ir_drop.py`` takes each level's ``ir_drop_pct`` from the ``ir`` check of its sign-off
report, as the sign-off computed it, and computes none of its own. The report must have judged
the level's current ``final.def`` (by the digest that it records). Each level must be within its
share in its locked limits (2.0% and 1.0%) and both together within the 3% of the requirements,
since the drops add. No whole sign-off run with ``ir`` exists at either level, so the check
cannot run.

Runs on the routed levels
-------------------------

Run ``own_checks_4`` ran ``make own-checks`` at commit 3c260dc on the routed partition of
``part_signoff_3`` and the routed top of ``top_route_3``, which has the timing ECO stage:

.. code-block:: text

   scan_ptu_part: 4 chains of 1380 to 1380 flops (0 inverting) deliver 65 or more pattern bits after exactly their length
   scan_ptu_top: 37 chains of 177 to 2335 flops (5 inverting) deliver 65 or more pattern bits after exactly their length
   xprop: control outputs known at every edge after both resets, 256 output beats and 2084 acknowledges with known data
   flat_timing: 3 of 4 mode-corner sessions met; func slow MISS ... setup 16.0 ps, hold 13.3 ps; across partition
     ports setup 198.8 ps, hold 98.8 ps; clock at 3394 port registers 1329.3 to 1440.0 ps, 67.0 ps from their mean (window 50 ps)
   targets_ptu_part: met utilization 56.3% (at least 56%), SLVT 4.6% of 26352 cells, spares 3.03% of 4317 um2 of cells
   targets_ptu_top: met SLVT 19.9% of 55360 cells, spares 3.10% of 8753 um2 of cells, 10 channels, widest 9.97 um
   ir_drop: FAIL, cannot run: ptu_top: the report judged another layout than build/ptu_top/final.def

Both levels now meet the spare share, the top with spares sized for the growth measured on
its routed layout. The flat timing meets setup and hold in every session after the timing ECO
(func slow setup was -2.8 ps in ``flat_2``), and misses only the port-register window at the
slow corner. The IR sum refuses the whole top run's report, which judged the top before its
timing ECO, as it must. With that run's figures the partition reads 0.59% and 0.57% and the top
1.17% and 1.38%, so the top misses its share and the two levels together stay within 3%.

Run ``own_checks_5`` ran ``make own-checks`` at commit b3127a7 on the partition of
``part_signoff_4`` and the top of ``top_route_6`` (clock trunk and timing ECO with threshold
swaps), and on both B levels that ``make`` made from them:

.. code-block:: text

   scan_ptu_part: 4 chains of 1380 to 1380 flops (0 inverting) deliver 65 or more pattern bits after exactly their length
   scan_ptu_top: 37 chains of 179 to 2335 flops (5 inverting) deliver 65 or more pattern bits after exactly their length
   xprop: control outputs known at every edge after both resets, 256 output beats and 2084 acknowledges with known data
   flat_timing: 4 of 4 mode-corner sessions met; func slow met ... setup 8.5 ps, hold 20.6 ps; across partition ports
     setup 152.5 ps, hold 83.3 ps; clock at 3394 port registers 1444.8 to 1518.9 ps, 38.6 ps from their mean (window 50 ps)
   targets_ptu_part: met utilization 56.4% (at least 56%), SLVT 4.5% of 26440 cells, spares 3.03% of 4322 um2 of cells
   targets_ptu_top: met SLVT 19.8% of 58602 cells, spares 3.05% of 8979 um2 of cells, 10 channels, widest 9.97 um
   ir_drop: FAIL, cannot run: ptu_top: no sign-off report build/signoff/ptu_top/report.json
   eco_ptu_part_b: PASS, 6 of 792 spare cells taken (6 gates, 0 flops, at most 30), 0 cells added, 0 removed, 0 moved or changed
   xor_ptu_part_b: PASS, 17 base layers, 0 differences
   eco_ptu_top_b: PASS, 18 of 1656 spare cells taken (15 gates, 3 flops, at most 30), 0 cells added, 0 removed, 0 moved or changed
   xor_ptu_top_b: PASS, 17 base layers, 0 differences

The clock trunk brings the port registers of both levels within 38.6 ps of their mean, and the
flat timing now meets every session, so its pending row went. The IR sum waits for the top's
whole run on this layout. The spare count and the base-layer XOR of the B levels are described
in runs/b_layout.rst, with the negative test of the XOR.

Checks seen to fail
-------------------

Each script was run on a bad input once. The inputs below were made in ``build/own_checks/bad``.

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Outcome
   * - ``scan_shift.py``
     - partition netlist with ``.SE`` of ``u_requant/product[5]`` tied low
     - chain 0 (1,379 flops) wrong in 66 of 66 bits from cycle 1,378; the trace alone passes
   * - ``scan_shift.py``
     - partition netlist with that flop's ``SI`` taken from its own output
     - chain 0 stops: no scan load after 4 flops
   * - ``scan_shift.py``
     - the stale top netlist
     - 32 chains without their two stages
   * - ``ptu_top_xprop_tb.sv``
     - RTL copy without the reset of the output store's head pointer
     - ``pair_out_valid`` and ``pair_out_last`` unknown from the first edge after reset, then the
       watchdog, since no layer can finish
   * - ``flat_timing.py``
     - no routed top; placed top with estimated parasitics
     - cannot run; four sessions missed
   * - ``own_targets.tcl``
     - the placed partition; the placed top with ``u_part1`` moved 5 um east
     - utilization 55.9%; widest channel 15.00 um
   * - ``ir_drop.py``
     - made-up reports of 1.4% and 1.7% on the partition's DEF
     - top over its 1.0% and 3.10% together

The first run of the reset test on the bad RTL waited without end on the unknown handshake and
wrote a log of 107 GB before the disk filled. The testbench now has its watchdog, and
``tools/simulate.sh`` limits every simulation to a 256 MB log and 20 minutes.

Open items and weaknesses
-------------------------

- The drop sum waits for the top's whole run with ``ir`` on the current layout.
- The clock window across the levels is the sign-off's per-level window, which no document states
  for the hierarchy. The reading of "30 ps or 5%" as the larger of the two is this script's.
- The reset test runs the RTL, whose ``if`` and ``case`` take an unknown condition as false, so it
  can report a known output where gates would give an unknown. It was not run on a netlist.
- The reset test covers one layer of the ``tiny`` case with both resets together, not each reset
  alone or mid-traffic, which the bench does in two states.
- The scan shift checks shift only. Capture, the chains' timing and the clock gates' test
  enables under capture are not simulated. Both clocks shift in phase.
- The cell models come from Liberty functions, not from the kit's Verilog, and the clock gate's
  model is the project's own.
- The utilization floor and the spare share use the plan's definition with taps, which differs
  from the flow's placement check.
