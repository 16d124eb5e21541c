Pair-transition unit integration notes
======================================

The pair-transition unit is delivered as one hard macro, ``ptu_top``, built in ASAP7 for a 1.0 GHz ``core_clk``
and a 100 MHz ``cfg_clk`` register port. It holds eight hardened copies of the partition ``ptu_part`` and 72
SRAM macros. Its ports, registers, handshakes and arithmetic are specified in the interface specification.

Every figure names the run that made it. The runs are recorded in the project's run table and run records, and
where a figure will be renewed by the release run, the current run's figure is given with its name. Figures that
rest on the SRAMs' typical-only timing view or on the SRAM power assumed by the specification are marked as
estimates.

Outline and pins
----------------

The macro is a rectangle of 255.852 by 779.220 um (release 1.1) with its origin at the lower left corner. The
standard-cell core sits 0.540 um inside the outline on every side. Release 1.1 narrowed the macro from 281.880 um
by taking 26.028 um out of the west strip, the central channel and the east strip (plan, section Outline of
release 1.1). Its height, the partitions and their places in y are those of release 1.0.1. The outline is the
``SIZE`` of the abstract.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Place along the edge
     - Against release 1.0.1
   * - ``pair_in_*``, ``pair_out_*``
     - west
     - M4
     - around mid-height (y = 363.7 to 449.6 um)
     - every pin at its place of release 1.0.1
   * - ``wt_*``
     - north
     - M5
     - above the central channel (x = 102.1 to 181.9 um)
     - 20 um west, with the central channel
   * - ``reg_*``, ``cfg_clk``, ``cfg_rst_n``, ``core_rst_n``, ``scan_en``
     - north
     - M5
     - near the west end (x = 23.3 to 32.0 um), except ``reg_addr[1:0]`` at the east end (x = 254.9 um),
       which the logic does not read
     - placed again (x = 26.8 to 44.7 um in release 1.0.1)
   * - ``core_clk``
     - north
     - M5
     - x = 243.42 um, 96.54 um east of the east partition column's west edge
     - 20 um west, with the east column
   * - ``scan_in``, ``scan_out``
     - north
     - M5
     - spread along the edge (x = 0.8 to 250.5 um)
     - placed again (x = 0.8 to 270.8 um in release 1.0.1)
   * - ``VDD``, ``VSS``
     - over the die
     - M7
     - vertical straps, see Supplies
     - the grid follows the partitions' new places in x

The pair pins and ``core_clk`` are placed by the floorplan at fixed points. The other north pins come from the pin
placer, which keeps each group on its edge and within its span, but a rebuild can move single pins by a few
micrometres along the edge (up to 4 um in a rebuild with the later flow), so the chip must take the pin shapes
from the abstract of the same hand-off. The places above are those of the routed top of release 1.1.

The macro is routed on M1 to M7, and the abstract blocks each of these layers over the whole outline. The chip
can route over the macro on M8 and M9 only. Inside, each partition is routed on M1 to M6 and the top routes over
the partitions on M7 only.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Relation
   * - ``core_clk``
     - 1.0 GHz, uncertainty 30 ps setup and 8 ps hold
     - 100 MHz
     - asynchronous to ``cfg_clk``
   * - ``cfg_clk``
     - 100 MHz, the same uncertainty
     - 100 MHz
     - asynchronous to ``core_clk``

The two clocks have no phase relation. Every path between them passes a two-flop synchronizer or a capture that a
synchronized request qualifies, and each such path is bounded to 1 ns with clock latency ignored and has no hold
check. The chip needs no relation between the two clocks and must not time paths between them.

Each clock port feeds its own tree inside the macro. With the flow's extraction at the slow corner, the
``core_clk`` registers of the top level are clocked 824.3 ps after the port on average and the ``cfg_clk``
registers 183.4 ps after it (own checks of ``release_1_1``), since the top's tree is delayed to meet the partitions'
port registers, which a trunk of their own clocks. The Liberty views contain the clock tree delays, so the chip's timer sees them at each corner.

Resets
------

Each domain has an active-low asynchronous reset input, ``core_rst_n`` for ``core_clk`` and ``cfg_rst_n`` for
``cfg_clk``. Assertion takes effect at once and the release is synchronized inside the macro, so the inputs may
come from any source. The handshake outputs of a domain are low from the moment its reset input falls.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - First access after the release
   * - ``core_rst_n``
     - 5 ``core_clk`` cycles
     - the logic acts first on the fifth rising edge after the input rises
   * - ``cfg_rst_n``
     - 3 ``cfg_clk`` cycles
     - an access offered from the release is made on the sixth edge

Both clocks must run while a reset is low for at least these lengths. The interface specification gives the
effect of each reset alone and of both together. Each reset input is bounded to 1 ns from its pin to its
synchronizer and has no hold relation to its clock, so the chip's reset tree needs no timing beyond a clean edge.

Port budgets
------------

``pair_in_ready``, ``pair_out_valid``, ``wt_ready`` and ``reg_ack`` are gates on registers and on the reset
synchronizers, ``pair_out_data`` and ``pair_out_last`` come from the multiplexer of the residual and output
store's head entry, and ``pair_in_valid``, ``wt_valid`` and ``reg_req`` pass the handshake logic before a
register. Every port is timed to the budget below, which is the time that the chip may use outside the macro:
for an input, from the launching clock edge to the pin, and for an output, from the pin to the capturing
register's setup time.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode
     - Shift mode
   * - ``pair_in_*``, ``pair_out_*``
     - ``core_clk``
     - 350 ps
     - 5 ns
   * - ``wt_*``
     - ``core_clk``
     - 550 ps
     - 5 ns
   * - ``reg_*``
     - ``cfg_clk``
     - 5 ns
     - 5 ns
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - ``core_clk``
     - 350 ps
     - 5 ns
   * - ``scan_in[36]``, ``scan_out[36]``
     - ``cfg_clk``
     - 350 ps
     - 5 ns

A budget counts from the clock edge as it arrives at the macro's register nearest the mean clock arrival of the
macro's own registers, not from the clock port. The chip's launching and capturing registers must therefore be
clocked at that arrival, about 0.8 ns after the edge at ``core_clk`` at the slow corner, and their
clock-to-output time and wire must fit in the budget. The written constraints name the reference register of
each clock by ``-reference_pin``. The register is chosen on the extracted wires at the slow corner and can change
with a new layout, so the chip must take it from the constraints of the same hand-off. The sign-off checks the
budgets at every corner, and ``release_1_1`` passed all of its slack items in both modes at SS, TT and FF at
both levels of both steppings.

Outputs are timed into a load of 4 fF and inputs are driven by a ``BUFx4_ASAP7_75t_R`` in the constraints. The
timing views leave the driving cells out, so the chip's own drivers and loads count in their place.

Supplies
--------

The macro has one supply, ``VDD`` (0.7 V typical, 0.63 V at the slow corner), and its ground ``VSS``. Both are pins
on M7: straps 0.544 um wide that run the height of the die at a pitch of at most 10.8 um. The pitch and offset
follow from the partitions' places, so that a ``VDD`` and ``VSS`` pair crosses the middle of each partition (10.577
um from commit 61464c1), and the abstract gives every strap. The chip's grid must join every strap from M8. Inside,
the partitions' M6 straps (0.288 um at a 5.4 um pitch) join the top's M7 straps, and the SRAMs join the partitions'
grid on M4 and M5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power of one partition, bench workload, func at TT
     - 65.96 mW (estimate, SRAMs counted by their views and by the specification's figure)
     - ``release_1_1``
   * - power of the macro, the same workload
     - 541.2 mW (estimate, SRAMs counted the same way)
     - ``release_1_1``
   * - static drop in the partition, share 2.0%
     - 0.72% (5.05 mV)
     - ``release_1_1``
   * - static drop in the top, share 1.0%
     - 0.385% (2.70 mV), worst of both nets
     - ``release_1_1``

The specification allows 3% of static drop per rail for the unit, shared as 2.0% in the partition and 1.0% in the
top, since the drops of the two levels add. The drop is measured with every M7 strap held at the supply, so the
chip's drop to the straps comes on top of it.

The power figures are estimates, and they count the SRAMs twice over. The sign-off takes each SRAM's power from
its Liberty view (2.82 to 2.83 mW for each of the nine macros of a partition, nearly all of it internal power)
and adds the specification's figure on top (4 mW per 256x128, 2.5 mW per 256x64 and 2 mW per 64x256 macro,
31 mW per partition). A partition's macros therefore count 56.5 mW, of which 31 mW is the specification's and
25.5 mW the views'. The static drop is computed from the same currents, so the IR figures are the more
conservative for it. A partition's power in ``release_1_1`` splits as follows.

.. list-table::
   :header-rows: 1

   * - Group
     - Power
   * - SRAM macros, specification's figure
     - 31.00 mW
   * - SRAM macros, Liberty views
     - 25.49 mW
   * - clock tree and clock gates
     - 2.13 mW
   * - sequential cells
     - 5.15 mW
   * - combinational cells
     - 2.19 mW
   * - total
     - 65.96 mW

Of the 34.96 mW that Liberty gives (every group but the specification's SRAM figure), 30.39 mW is internal
power, 3.39 mW switching power and 1.18 mW leakage.

Scan
----

The macro has 37 scan chains, all shifted together from ``scan_in`` to ``scan_out``. Chains 4p to 4p+3 pass the
four chains of partition ``u_part<p>`` (p from 0 to 7) and one extra ``core_clk`` flop at each end. Chains 32 to
35 hold the top's ``core_clk`` flops and chain 36 its ``cfg_clk`` flops. The reset synchronizers are in no chain.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - chain lengths at the macro's ports
     - 177 to 2,335 flops, 5 of the 37 chains inverting
     - ``own_checks_4``
   * - chains of one partition
     - 4 chains of 1,380 flops, none inverting
     - ``own_checks_4``

To shift, hold ``scan_en`` at 1, run both clocks at 100 MHz and keep both resets released. Every clock gate takes
``scan_en`` on its test input, so gated registers shift too. The project's scan shift check runs this,
with both clocks from one source, and delivers the pattern after exactly each chain's length. In functional mode
``scan_en`` must be held at 0. Capture has not been simulated, and the chains' lengths and polarities are to be
taken from the netlist of the same hand-off.

Hand-off files
--------------

Each stepping is delivered as two folders, one for ``ptu_top`` and one for ``ptu_part``, which ``make handoff``
writes under ``build/handoff/STEPPING/LEVEL``. The partition's files serve a hierarchical view of the macro, for
example flat timing with the partition's parasitics read under each of the eight instances. Every folder holds a
``manifest.csv``, which gives for each file its content, its digest, the commit of the scripts that wrote it, the
run, and the digest of the routed database that it comes from, and a ``check.txt`` with the read-back checks that
the files passed.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - layout; the SRAMs are empty cells holding their pins
   * - ``LEVEL.def``
     - routed and filled layout
   * - ``LEVEL.lef``
     - abstract with pins, blockages of every layer in use, and ``VDD`` and ``VSS``
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models, see Timing views
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     - routed netlist without and with supply pins, filler and taps left out
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics of the level's own wires
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, self-contained, with propagated clocks

The checks read back the abstract against the DEF (outline, every pin's name and direction, the supply pins), each
Liberty file in the timing tool against the abstract's pins, the netlist linked at every corner with its parasitics
(every driver of a loaded net annotated), each mode's constraints on the result with no object unmatched and no
endpoint unconstrained but the two unread address bits, the supply pins and ties of the netlist with supplies, and
the GDS's top cell and extent against the DEF.

Release 1.1 changes the top's files alone. Its abstract has the new ``SIZE`` and the moved north pins, and its
GDS, DEF, netlists, parasitics and Liberty views are those of the new layout. Its constraint files change too,
because they carry the budgets' reference registers of the routed top. The partition's 14 files of each stepping
are byte for byte those of release 1.0.1 (``make handoff HANDOFF_RUN=record_1_1``, manifests compared with those
of ``release_1_0_1``), and 39 read-back checks pass at each of the four levels, in that run and in ``make handoff
HANDOFF_RUN=release_1_1``.

Timing views
------------

.. list-table::
   :header-rows: 1

   * - View
     - Cells
     - Conditions
   * - slow
     - SS libraries
     - 0.63 V, 100 C, parasitics for max RC
   * - typical
     - TT libraries
     - 0.70 V, 25 C, parasitics for typical RC
   * - fast
     - FF libraries
     - 0.77 V, 0 C, parasitics for min RC

Each Liberty view is written from the routed layout with one corner loaded, in functional mode, with propagated
clocks and extracted wires, and with the derates of the constraints: 5% on every cell and wire, and in the
partition 10% on the SRAMs, whose typical-only view serves all three corners. The kit has one set of extraction
rules, so the three SPEF files carry the same values and the slow and fast views differ from the typical one by
their cells alone. In the top's views the partitions are timed by the partition's views of the same corner.
The top's view leaves out the exceptions with ``-through`` or ``-to`` (the bounds between the two clocks), so it
can be tighter than the macro.

Every slack figure inside the partitions that involves an SRAM rests on the typical-only view and is an estimate.
The partition's sign-off slack of +47.1 ps at SS and +10.3 ps at FF (``release_1_1``) covers such paths and is an
estimate for that reason. The top level holds no SRAM, and the port arcs of the partition's views start and end at
port registers and pass no SRAM, so the top's slack of +24.0 ps at SS and +10.2 ps at FF (``release_1_1``) does
not rest on that view.

Steppings A and B
-----------------

The B stepping is the A stepping with two metal-only changes made from spare cells, which the interface
specification gives to the bit (section B stepping). No cell is added, moved or
resized, and the layers below M1 are those of A (an XOR of the two layouts found no difference on 17 layers in
the partition and 18 in the top in the own checks of ``release_1_1``). The outline, the pins, the supplies and the
scan chains are therefore the same, and the chip can take either stepping without a change.

.. list-table::
   :header-rows: 1

   * - Change
     - Level
     - Behaviour
     - Trial
   * - half-to-even rounding of the hidden requantization
     - every partition
     - the hidden requantization rounds half to even where A rounds half up, so results differ at exact ties
     - 6 spare gates, the rounding stage keeps 407.6 ps at SS (the B stage's summary in the build of ``release_1_1``)
   * - sticky saturation flag
     - top
     - STATUS bit 5 (SATURATED) sets when a result channel saturates and stays set until a commit is applied
       or the core is reset; in A it reads 0
     - 21 spare gates and 3 spare flops, 274.0 ps at SS and 23.3 ps of hold at FF on the changed paths
       (the B stage's summary in the build of ``release_1_1``)

The B stepping's files are built by the same rules from its own routed databases and carry their own manifests
and checks.

Open items
----------

- The four levels pass the whole sign-off at the release bars in ``release_1_1``: the A top with setup +24.0 ps
  at SS and hold +10.2 ps at FF, static drop 0.385% in the top and 1.11% for both levels; the B top with setup
  +20.9 ps and hold +10.2 ps, 0.385% and 1.11%. The top's thinnest hold end is a weight input of a partition,
  ``u_row0/part_wt_data[126]`` to ``u_part1/wt_data[126]`` at +10.2 ps, the hold repair's 10 ps margin on the
  sign-off's own parasitics, so the chip should not count on hold margin at the partitions' weight inputs beyond
  the sign-off's figure.
- The DRC deck was run on a sample of windows at each level.
- The SRAM views are typical only, and the SRAM power adds the specification's figure to the views' own (section Supplies).
- Scan capture has not been simulated.
