Pair-transition unit implementation plan
========================================

The pair-transition unit (PTU) normalizes each token of a folding model's pair representation over its 128
channels, passes it through a gated feed-forward layer of 512 hidden units, and adds the residual. It is built in
ASAP7 for 1.0 GHz as a top level, ``ptu_top``, over eight identical hardened partitions, ``ptu_part``, placed as
``u_part0`` to ``u_part7``. Each partition owns 64 hidden units and nine SRAM macros, so the unit has 72. The
planned size is 28,000 cells per partition and 16,000 in the top, about 240,000 in all. The ports, registers and
arithmetic are specified in the interface specification. This document gives the structure, the schedule, the
floorplan and the budgets, with their derivations.

The first synthesis of each level decided its size (run record First synthesis). The partition came out at
22,782 cells with 32 lanes, the largest count that the specification accepts, so ``LANES`` stays at 32 and the
partition's planned size is corrected to about 23,000 cells before scan, spare and layout cells. The top came out
at 38,866 cells of its own against the planned 16,000. The cause is its floating-point datapath: the output path
with four FP32 multiply and add channels is about 12,900 cells and the statistics and normalizer about 8,200, with
the token store, the residual and output store and the partial-sum adders making up most of the rest. Its
planned size is corrected to about 39,000 cells, within the sign-off's bar of 48,000, and no function is cut.

Compute is the bound. A partition performs 128 x 64 multiply-accumulates for the gate, the same for the value and
64 x 128 for the down projection, 24,576 in all for a token. At 32 lanes that is 768 cycles, so the unit finishes
a token every 768 cycles and a tile of 32 tokens every 24,576 cycles in steady state.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Notes
   * - ``ptu_top``
     - level
     - top, with the eight partitions as hardened macros
   * - ``ptu_part``
     - level
     - partition, eight instances, all at R0
   * - ``core_clk``
     - clock
     - 1.0 GHz in ``func``, 100 MHz in ``shift``
   * - ``cfg_clk``
     - clock
     - 100 MHz in both modes, asynchronous to ``core_clk``, top only
   * - ``func``
     - mode
     - functional, ``scan_en`` held at 0
   * - ``shift``
     - mode
     - scan shift, ``scan_en`` held at 1, both clocks at 100 MHz

Partitions have one clock. Only the register block runs on ``cfg_clk``. Every flop outside the reset
synchronizers has a synchronous reset or none, because the kit's scan flops have no asynchronous reset. Each
reset input drives a two-stage synchronizer of DFFASRHQNx1 cells that asserts at once and releases on an edge,
followed by plain flops that resynchronize it for the logic, as the interface specification describes. The
asynchronous cells stay out of the scan chains and their release is timed by recovery and removal checks. The
partitions get a copy of the core reset through the same three register stages as their slot control.

The commit of the staged register values crosses into ``core_clk`` as a four-phase request and acknowledge. The
core captures all staged values in the cycle after its synchronized request rises, while the register block
refuses writes to them until the handshake is idle, so the values are a qualified crossing. Status levels come
back through two-flop synchronizers.

Slot schedule
-------------

Work runs in slots of 768 cycles. A slot pairs the up projection of token n of tile T+1 with the down projection
of token n of tile T, so one tile's down projection overlaps the next tile's up projection through the
double-buffered hidden memories. All eight partitions run the same slot in lockstep from one start strobe.

.. list-table::
   :header-rows: 1

   * - Slot cycles
     - Phase
     - Lanes 0 to 15
     - Lanes 16 to 31
     - Memories read
   * - 0 to 255
     - down(T, n), 4 rounds of 64
     - output channels 32r to 32r+15
     - 32r+16 to 32r+31
     - D0 and D1 every cycle, H(T) once in 8 cycles
   * - 256 to 767
     - up(T+1, n), 4 rounds of 128
     - gate of hidden unit 16r+i
     - value of hidden unit 16r+i
     - G(r/2) and V(r/2) every cycle

A layer of T tiles runs 32(T+1) slots. The first 32 have only an up phase and the last 32 only a down phase. A
slot starts when the previous one is 768 cycles old, the weights are loaded, its normalized token is complete and
all eight residual beats of its down token are held. A started slot never stalls, so no stall signal reaches the
partitions. The top evaluates the next start during the current slot, so slots run back to back.

The buffer streams every tile three times, interleaved by token. For each slot it sends the statistics and then
the normalization beats of the up token, and the residual beats of the down token either before or after them.
Statistics and normalization beats are taken at one channel a cycle. In the worst order, residual beats first,
they wait for the previous token's output beats to leave the store (about cycle 270 of the slot), and the
statistics, the reciprocal square root and the normalization of the next token then finish by about cycle 570.

Partition
---------

A lane registers its weight byte and the broadcast activation byte, multiplies them in one stage and accumulates
into an INT32 register in a one-cycle add-and-select loop that either loads the product or adds it. At the end of
a round the accumulators are copied into a holding register and the lanes restart at once.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - G0, G1
     - fakeram_256x128
     - gate weights, rounds 0 and 1 in G0, rounds 2 and 3 in G1, 16 weights a word
   * - V0, V1
     - fakeram_256x128
     - value weights, same order
   * - D0, D1
     - fakeram_256x128
     - down weights for lanes 0 to 15 and 16 to 31
   * - P
     - fakeram7_64x256
     - one word a hidden unit: scales, biases and requantization multiplier
   * - H0, H1
     - fakeram_256x64
     - hidden values of one tile each, 8 INT8 values a word

Every macro output is registered next to the macro before it fans out to the lanes. The 16 gate and 16 value
sums of an up round go through one shared pipeline: dequantization with the unit's scale and bias from P, the
SiLU table (256 entries in logic), the gating multiply and the requantizer. The requantizer's full 40-bit product
is registered ahead of the rounding stage and the round bit is taken straight from that register. The shift
leaves 16 bits below the round bit. Those bits have no load in this stepping and are kept through synthesis,
because the metal-only rounding change reads them. The hidden memory is single-ported. A down phase reads it once
in eight cycles and the requantizer writes in the other seven, which also covers the last round of a tile that
finishes inside the next slot.

A down round's 32 sums leave on a 96-bit bus, four 24-bit channels a cycle, in eight cycles. Twenty-four bits
hold every partial sum, since 64 products of at most 2^14 in magnitude sum to at most 2^20.

Every partition port is registered at the boundary, with only buffering between pin and register. The starting
budgets are 550 ps outside the partition for inputs and 600 ps for outputs. The flat timing of the whole unit
confirms them.

Top
---

The statistics unit accumulates each token's sum and sum of squares in FP32, with four interleaved partial sums
so that the adder may take four cycles, and then a small sequencer computes the mean, the variance and the
reciprocal standard deviation. The normalizer subtracts the mean, multiplies by the reciprocal deviation times
the input scale, and quantizes to INT8 into one half of a double-buffered 128-byte token store. The other half is
broadcast a byte a cycle to the eight partitions, four times per up phase.

Each row of two partitions has its partial sums registered and added in its channel, and a second adder sums the
four rows. The sum is multiplied by the output scale in FP32, added to the residual, rounded to BF16 and
saturated to the largest finite value. The saturation select is a register. Four channels a cycle flow through
this path, so a 16-channel output beat is complete three cycles after its first channel. The beat is assembled in
its entry of the shared residual and output store, and the head entry drives pair_out directly.

.. list-table::
   :header-rows: 1

   * - Step from the partition's port register
     - Cycles
   * - flight to the row register in the channel
     - 1
   * - row sum and flight to the top's adder
     - 1
   * - four-row sum
     - 1
   * - scale multiply
     - 2
   * - residual add
     - 2
   * - rounding, saturation and write into the store entry
     - 1
   * - rest of the beat
     - 3
   * - pair_out_valid from the head entry
     - 0
   * - total, within the limit of 12
     - 11

Weights enter on the north edge, pass a register there and run down the central channel, registered again at
each row. The row registers form a chain, so the north register feeds row 0, row 0 feeds row 1, and so on, and
no register drives a wire longer than one row pitch. Each beat carries the valid of its own partition along the
chain, so a partition in row r receives its beats r + 1 cycles after the north register. Each partition receives
its 1,664 beats in turn. The last beat of a load goes to ``u_part7`` in the south row. It passes the four row
registers and the partition's input register and is written six cycles after it enters the north register, and
LOADED sets one cycle later.

The register block with the scales, epsilon, layer, tile count, control and status sits in the west strip at
mid-height. The core's copies of OUT_SCALE, IN_SCALE and EPSILON are registered once more beside their readers,
the output conversion and the normalizer's sequencer, and the sequencer's copies hold the sanitized values. These
values change only when a layer is applied, and they are first read thousands of cycles later, so the extra
register changes no result while it keeps the wire from the layer control out of the first datapath stage.

Each partition chain passes a register between its ``scan_in`` port and the partition, and another between the
partition and its ``scan_out`` port. The south rows lie up to 700 um from the scan ports on the north edge, and
without these stages their scan ports missed the functional port budget of 350 ps by up to 182 ps even after
timing repair. Each stage splits its wire, so the part next to the port fits the budget and the rest has a
whole cycle. A partition chain is therefore two flops longer at the top's ports than in the partition. The
stages are plain flops on ``core_clk`` and belong to no chain of the top.

.. list-table::
   :header-rows: 1

   * - Interface
     - Prefix
     - Edge
     - Budget outside the block
   * - pair input
     - ``pair_in_``
     - west
     - 350 ps
   * - pair output
     - ``pair_out_``
     - west
     - 350 ps
   * - weights
     - ``wt_``
     - north
     - 550 ps
   * - registers
     - ``reg_``
     - north
     - 5 ns of ``cfg_clk``
   * - clocks and resets
     -
     - north
     -
   * - scan
     - ``scan_``
     - north
     - half the shift period

Floorplan
---------

Utilization is standard-cell area (spares, taps and buffers included, filler and decap excluded) over core area
less macro area. Partitions are built at 56%.

The macros of a partition take 11,387 um2: six 256x128 macros of 16.72 by 84.0 um (1,404 um2 each), two 256x64
macros of 16.72 by 42.0 um (702 um2 each) and one 64x256 macro of 33.25 by 46.8 um (1,556 um2). The central
column holds D0 and D1 side by side (84.0 um), P (46.8 um) and H0 and H1 side by side (42.0 um), 172.8 um of
macros, and with 2 um halos round every macro it needs about 182 um. The west column stacks G0 and G1, mirrored
so that their pins face east, and the east column stacks V0 and V1 with their pins facing west. With the two
lane regions between the columns, the partition is about 106 by 182 um. That core of 19,292 um2 leaves
7,905 um2 for standard cells, and 56% of it is 4,427 um2 of cell area. The outline is fixed at RTL freeze from the
routed layouts, at the size that gives 56% for the measured cell area (see Outline at RTL freeze).

Lanes 0 to 15 sit between the west and central columns, next to G0, G1 and D0. Lanes 16 to 31 sit between the
central and east columns, next to V0, V1 and D1. The shared requantization pipeline sits near P and the hidden
memories in the south half. The partition's pins are on its south edge, token, control and partial sums on the
west half and weights on the east half. Routing uses M1 to M6.

The top places the partitions in two columns of four with channels of 10 um between them. A strip along the
west edge holds the normalizer, the output path, the token store, the residual and output store, the adder tree
and the register block at mid-height, where the pair pins are concentrated. Each row's partition pins face the
channel below the row, which carries that row's traffic and its partial-sum adder. The central channel carries
the weight trunk, and the weight pins take an 80 um span of the north edge above it, next to the trunk's north
register. The register port, clock, reset and scan pins are placed anywhere along the north edge. The top routes
over the partitions on M7 only.

The strip's width follows from the top's measured cell area. The first placement of the top gave 8,143 um2 of
cells, of which 507 um2 were taps, so the logic took 7,636 um2 with its spare cells and repair buffers. The
modules that belong in the strip make up 92% of the top's synthesized area (5,134 of 5,584 um2), and the row
registers, row adders and weight trunk make up the rest, which lies in the channels. The strip therefore holds
about 7,020 um2 of cells, which need 11,700 um2 of rows at the placement density of 60%. Kept within the middle
third of the die height (260 um), around the pair pins, that is a strip 45 um wide. The strip was 50 um wide at RTL
freeze, which left about a tenth of it for taps and for the cells that timing repair adds. The die grows in x
alone. Its size at RTL freeze follows below, and release 1.1 narrows the strip to 30 um (Outline of release 1.1).

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The outlines below are proposed with the RTL freeze. Both come from the routed layouts of the frozen RTL (the
partition's whole sign-off run part_signoff_3 and the top of top_route_2). The core of each level sits 0.54 um
inside its die on the west and east, and the partition's core starts one row above its die's south edge.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Core origin (um)
     - Standard-cell area, routed
   * - ``ptu_part``
     - 106.380 x 181.980
     - 105.300 x 180.900
     - (0.540, 0.810)
     - 4,316.9 um2, 56.3% of the core less macros
   * - ``ptu_top``
     - 281.880 x 779.220
     - 280.800 x 778.140
     - (0.540, 0.540)
     - 8,753.3 um2 in the strip and channels

The partition's height is set by its central macro column. D0 and D1 side by side, P, and H0 and H1 side by side
stack to 172.8 um, the halos add 8 um, and the rows round it up to 670 rows of 0.27 um, 180.9 um. Its width then
follows from the cell area. Synthesis with scan flops gives 3,852 um2, and the layout adds 7.2% of that (placement
buffers, the clock tree, hold and setup repair, measured on the routed layouts part_close_3 and part_close_4), the
row-end taps add 78 um2 and the spares take 3% of the total, which comes to 4,338 um2. At 56.6% (the 56% of the
specification with a reserve of 0.6 points for the area added after placement) this needs 7,663 um2 of rows
besides the 11,387.5 um2 of macros, so the core is 19,051 um2 and, divided by its height and rounded down to whole
sites, 105.3 um wide. The routed partition has 4,316.9 um2 of cells in 7,661 um2 of rows, 56.3%.

The top's outline follows from the partitions and the channels. Its core is 50 um of west strip, two partition
widths, one 10 um central channel and an 8 um east strip wide (280.76 um, rounded up to 280.8 um on the site
grid), and four partition heights with a 10 um channel under each, plus a 10 um north strip, high (777.92 um,
rounded up to whole rows, 778.14 um). A change to the partition's width moves the top's width by twice as much,
and its height by four times the partition's height change.

Outline of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0.1 left the west strip about 18% used, so release 1.1 narrows it and the east strip with the
partitions unchanged. The widths follow from the routed top of release 1.0.1, whose own cells took 8,882 um2
(taps, spares and repair and hold cells included).

- About 92% of those cells belong in the strip, 8,170 um2, which at the placement density of 60% need
  13,600 um2 of rows. In the 28 um that the partitions' halos leave of a 30 um strip, that is a band of about
  490 um of the 778 um core height, centred on the pair pins.
- Each row's channel sums its two partitions' partial sums, so the strip carries about 115 wires a row (row sum,
  token and control), about 460 in all, and only the bottom row's lie outside the band. The long vertical buses
  take M5 and M7, which have 583 and 437 tracks across 28 um, and M3 is left to local routing. The top still
  routes over the partitions on M7 only.
- The east strip holds only the east column's halo and the edge of the M7 grid, 2 um.

The widths are whole sites, so that the rows end on the partitions' halos, and each partition column also starts
on the M5 and M6 track pitch of 0.048 um, which meets the site grid of 0.054 um only every 8 sites (0.432 um).
The nearest counts that hold both are 558 sites (30.132 um) for the west strip, 182 sites (9.828 um) for the
central channel and 38 sites (2.052 um) for the east strip. The row channels and the north strip stay at 10 um.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Partition columns at (um)
     - Die area (um2)
   * - ``ptu_top``, release 1.0.1
     - 281.880 x 779.220
     - 280.800 x 778.140
     - 50.544 and 166.896
     - 219,647
   * - ``ptu_top``, release 1.1
     - 255.852 x 779.220
     - 254.772 x 778.140
     - 30.672 and 146.880
     - 199,365

The core is 4,718 sites wide: 558, two partitions of 1,970, 182 and 38. The pair pins keep their places of
release 1.0.1 on the west edge, because the buffer abuts that edge, and the pair port registers and the residual
and output store stay beside them. The weight pins move west with the central channel, by 20 um. ``core_clk``
stands over the east column at the same distance from its west edge as in release 1.0.1 (96.54 um), since the
register tree and the partitions' trunk were closed from there; the other north pins are placed by the pin placer.
A soft placement blockage keeps global placement out of the central channel, which the adder tree filled
otherwise, and leaves it to the weight trunk, the clock trunk and the rows' buses (run record Top: outline of
release 1.1).

Clock distribution of the top
-----------------------------

``core_clk`` enters on the north edge and reaches two kinds of sink at the top: the clock pins of the eight
partitions, and the top's own registers and clock gates. Both share the stem from the port, and then each kind
has a distribution of its own.

The tree builder makes the tree of the top's registers while the partitions' clock pins are disconnected from
``core_clk``. Its skew limit is 40 ps, because the builder spends the limit on timing, and at 80 ps it clocked a
leaf of the row 3 weight registers 55 ps after the mean, outside the window of the partition ports. The stem
runs from the port along the north strip and down the central channel.

The partitions get a trunk that is derived from the floorplan when the stage runs. The columns and rows are
found from the partitions' boxes and the clock pins by query on ``u_part*/core_clk``. Each row is reached at the
midpoint of its two pins, so its west and east branches are equally long. The four row taps form a binary tree
whose nodes stand in the central channel midway between the rows that they serve, and the root lies midway
between the first and last row, so every path from the root to a partition pin has the same length. A BUFx12f
repeater stands every 100 um or less, and all trunk buffers are that cell, so that the branches track each other
across corners. The trunk starts on the last net of the stem whose driver stands in the north strip or the
central channel.

The partitions lie up to about 960 um of wire from the port, and inside each partition the clock takes 230 to
325 ps more at SS, so their registers are clocked later than the top's registers over the same distance. A chain
of delay cells (BUFx4, the last one sized) closes the difference, ahead of the top's tree. The chain grows while
the largest difference over both corners and both clock edges falls, because cells scale differently between
corners and edges than the partitions' trees do. A partition's port registers are taken to be clocked at the
arrival at its pin plus 92% of the view's ``max_clock_tree_path``, since they stand at the partition's edges near
the late end of its tree. The balance is estimated with the extraction rules in force, because the plain
estimate priced the builder's wires and the trunk's differently. The trunk and the chain are kept out of later
repairs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Reason
   * - spread at the eight partition pins
     - 5 ps at every corner
     - a partition's own port registers already spread 23 ps from their mean, so the pins may take only a
       small part of the 50 ps window
   * - mean arrival at the top's registers that talk to the partitions, against the partitions' port registers
     - within 15 ps at SS and FF on both edges
     - the top's side spreads up to 40 ps from its own mean, so an offset of 15 ps leaves it inside 50 ps
   * - all registers on paths across a partition port, in flat timing
     - within 50 ps of their mean in every mode and corner
     - the port-register window of 5% of the period, applied across the hierarchy

On the top built at b3127a7 the tree stage put the eight pins within 0.8 ps of each other and the top's
registers 22 to 50 ps after the partitions' at SS and 7 ps before them at FF. Flat timing of the routed unit
(own_checks_5) gave 38.6 ps from the mean at func slow, within the window. The SS offset of the falling edge
(49.7 ps) is over its 15 ps target.

Margins after routing
---------------------

The flow repairs setup and hold at both corners after the tree and at global route with 10 ps of margin. After
detailed routing, the timing ECO steps cells on paths within 26 ps of a setup miss to a faster threshold flavour
or a narrower cell in place. The top then repairs hold on parasitics extracted as the sign-off extracts them: the
routed top is written out and extracted with the kit's rules by the sign-off's extractor, and the budgets'
reference registers are picked on that extraction. A first pass recovers setup on paths below 30 ps at SS, by
stepping the hold cells on them to a narrower delay cell or buffer or to a faster flavour, as long as every path
through them keeps the 10 ps hold margin at both corners. Two passes then pad every end below the 10 ps hold
margin at SS or FF, output ports included, with no allowance, first by slower cells in place and then by one
buffer or delay cell before the pin, as long as every path through the cell keeps 10 ps of setup. Each pass is
routed and extracted again, and a last extraction times the result.

The weight input registers sit on late leaves, about 77 ps after the mean at FF, so their window between setup
at SS and hold at FF is only about 60 ps, and a delay cell there costs about twice at SS what it gives at FF.
The fastest buffer comes first for that reason. In ``record_1_1`` the sign-off read hold +10.2 ps at FF and
setup +24.0 ps at SS on the top.

Power grid
----------

Partitions use M1 and M2 rails, M5 and M6 straps, with M6 as the supply pins. Macro grids join the SRAM supply
pins on M4 to the M5 straps. The top adds M7 straps over the whole die, joined to the partitions' M6, and those
straps are its supply pins. The 3% static drop is shared as 2.0% in the partition and 1.0% in the top, since the
drops of the two levels add. The SRAMs are taken at 4 mW per 256x128, 2.5 mW per 256x64 and 2 mW per 64x256,
31 mW per partition, which the sign-off adds to each SRAM's power from its Liberty view (25.5 mW per
partition), so a partition's SRAMs count 56.5 mW of its 65.96 mW (``release_1_0_1``) and the drop is computed on
the more conservative side. The top's analysis loads each partition instance with its measured power, SRAMs
included.

The top's M7 straps are placed from the partitions' load. The sign-off draws each partition's power (65.96 mW
in part_signoff_3, about 94 mA at 0.7 V) as one current at the partition's middle, on the partition's M6 supply
pins, and that current leaves through the M6-M7 cuts nearest that point. With straps at a 10.8 um pitch from a
2.0 um offset, the west column's middles lay 2.5 um from the nearest strap, and the top read 1.17% on VDD and
1.38% on VSS in top_signoff_1, while the east column, under a strap pair, read 2.1 mV. The pair of a VDD and a
VSS strap (0.544 um wide, 0.6 um apart, so 1.144 um between centres) is therefore centred on each column's
middle. The two middles lie 116.352 um apart (x = 103.734 and 220.086 um), so the pitch is that distance over
the smallest whole number of pitches that keeps it at or under 10.8 um, 11 pitches of 10.577 um, and the
offset puts the first pair's centre on the west middle (7.429 um from the core edge). The density of straps
changes by 2%, which leaves the M7 tracks over the partitions as they were. The grid stage derives both
figures from the partitions' places and fails when a partition's middle has no VDD and VSS strap beside it.
The M6-M7 cuts keep a 0.078 um pitch, which the cut spacing rule needs.

Test and spare cells
--------------------

Flops are swapped to scan flops after the floorplan and stitched by location after the first global placement,
one chain set per clock domain, never ending a chain on a synchronizer's first stage. Clock gates take
``scan_en`` on their test pin. Each partition has four ``core_clk`` chains. The top brings every partition chain
to its own scan port pair, next to its own four ``core_clk`` chains and one ``cfg_clk`` chain.

Spare cells take 3% of standard-cell area in each partition and in the top, as clusters of NAND, NOR, inverter,
AOI, OAI, XOR and mux cells with tied inputs, plus scan flops on clock leaves and in the chains. They are spread
over the placeable area, with extra clusters beside the requantizer's product register in the partition (x1
NAND2, NOR2, NAND4 and NOR4 among them) and beside the output rounding and the register block in the top, where
spare flops sit on ``cfg_clk`` leaves as well.

B stepping
----------

Two metal-only changes, each within 30 spare gates, make the B stepping. Its configurations are ``ptu_part_b``
and ``ptu_top_b`` with the same limits.

The requantizer rounds half to even by replacing the loads of the round bit with round AND (sticky OR lsb), all
taken from the registered product. The sticky term is an OR tree of 16 register bits in series with the rounding
increment, about 200 to 300 ps at the slow corner with spare gates and their wires, so the rounding stage keeps
at least 300 ps of setup slack in the A stepping.

The output path sets a sticky saturation flag from the registered saturation selects, synchronizes it into
``cfg_clk`` and returns it in STATUS bit 5, which reads 0 in the A stepping. Both changes are tried as ECO scripts
on the first routed layouts, and the slack that they measure sets the reserve from then on.
