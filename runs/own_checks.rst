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

``scripts/flat_timing.py`` runs ``scripts/flat_timing.tcl`` once for each mode and corner (func and
shift, slow and fast). A session reads the corner's Liberty, both routed netlists and the top's
parasitics, puts the partition's parasitics under each of the eight instances with ``read_spef
-path``, reads the top's constraints with the clock tree built and propagates the clocks. It
fails on a loaded driver without parasitics, on negative setup or hold slack anywhere, and when
the clock reaches a register on either side of a partition port more than 5% of the period from
the mean of all of them. The sign-off holds the port registers of one level to that window (30 ps
or 5% of the period at ASAP7, whichever is larger, read here as 50 ps in func and 500 ps in shift)
but sees neither level's registers from the other, and no document gives a limit across the
levels. The parasitics come from ``scripts/extract_spef.tcl`` on each level's ``final.odb``.

No routed top exists yet, so the check cannot run, and the partition port budgets of 550 ps and
600 ps stay unconfirmed across the hierarchy. The script was run through to its verdict on the
top's placed netlist in ``build/ptu_top`` with parasitics estimated from the placement, which has
no clock tree. All four sessions missed, as they must, with clock arrivals spread over 25 ns on
the unbuffered clock net:

.. code-block:: text

   func slow MISS 120 loaded drivers without parasitics; setup -24764.2 ps, hold -30954.0 ps;
   across partition ports setup -16993.1 ps, hold -21662.0 ps; clock at 3338 port registers
   12190.6 to 37194.6 ps, 14428.0 ps from their mean (window 50 ps)

The 120 drivers are all on the top's side, its tie cells and input ports among them, which the
estimate leaves out. Within the
partitions, every driver without parasitics drives nothing (spare gates, unused full-adder carry
outputs and memory outputs), and those are not counted. The four sessions took 93 s.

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

- Flat timing, the clock window across partition ports and the drop sum wait for the routed top
  and for whole sign-off runs with ``ir``. The scan shift of the routed top waits for its netlist.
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
