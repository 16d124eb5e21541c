Top: clock tree, route and first sign-off run
=============================================

The top's back end takes the placed top (``make top-place``) through the clock tree, timing repair at the slow
and fast corners, global route, detailed route, fill and the final files, then merges the GDS with the routed
partition's GDS and the kit's cells (``make top-final top-gds``). The decisive run, ``top_route_1``, was made from
a clean export of commit 2e34d13 on four threads, with the partition built at the same commit and read from its
routed abstract and views. The earlier tries below were made on exports of 9b56d8f and 60a7bae, whose partition
was 105.7 by 182.0 um. Every figure in this record comes from the flow's own estimates or extraction unless it
names the sign-off run.

Clock tree and the partitions' latency
--------------------------------------

The partitions' views give their internal clock latency as clock tree paths, 190 to 276 ps at the slow corner
and 104 to 159 ps at the fast one. The tree builder reads them, so it reaches each partition's clock pin ahead of
the top's registers by about that much:

.. code-block:: text

   clock arrival at u_part0..7/core_clk, slow   475 to 481 ps early, 543 to 550 ps late
   clock arrival at u_part0..7/core_clk, fast   289 to 304 ps early, 330 to 347 ps late
   CTS-0901 core_clk latency 517.0 - 809.6 ps (partition pins included), largest slew at a register 37.6 ps
   CTS-0901 cfg_clk  latency 216.6 - 218.5 ps

The paths across the partitions' edges then have room on both sides at the tree stage:

.. code-block:: text

   setup into a partition, slow       u_part7/wt_valid                 128.2 ps
   setup out of a partition, slow     -> scan_out_stage[28]           148.3 ps
   hold into a partition, fast        u_part2/ctl_first                64.3 ps
   hold out of a partition, fast      -> u_row1/odd[66]                15.2 ps

The latency is large because the root is on the north edge of a 779 um die and the far partitions must be
reached first (the sign-off gives a mean register latency of 762 ps at the slow corner). On the worst path of the
first tree (``u_psum_tree/sum[37]`` to the output conversion) the launch clock came 960.8 ps late and the capture
clock 837.3 ps early, and 32.8 ps of that came back as common path, so skew and derates took 90.7 ps of a path
that had met with ideal clocks. The skew limit of the tree therefore decides much of the setup slack. Setup after the tree's repair, on the
export of 9b56d8f, for the limits tried:

.. list-table::
   :header-rows: 1

   * - skew limit
     - cluster size, diameter
     - setup WNS after repair
     - setup TNS after repair
   * - 30 ps
     - tool default
     - -72.8 ps
     - -2,130 ps
   * - 0 (no limit)
     - tool default
     - -46.2 ps
     - -940 ps
   * - 50 ps
     - 24 sinks, 40 um
     - -43.8 ps
     - -795 ps
   * - 80 ps
     - tool default
     - -40.6 ps
     - -805 ps
   * - 80 ps
     - 16 sinks, 30 um
     - -39.0 ps
     - -877 ps
   * - 80 ps
     - 24 sinks, 40 um
     - -8.3 ps
     - -16 ps
   * - 150 ps
     - tool default
     - -36.8 ps
     - -549 ps

Each setting was run once on one placement, and the spread between neighbouring settings shows that much of
the difference is how the repair happens to fall, so the choice of 80 ps with clusters of 24 sinks is a point
that worked, not an optimum. The same setting repeated gave the same figures.

Crosstalk buffering, hold cells and overflow
--------------------------------------------

The first global route on that export added 10,197 buffers (``RSZ-9972 Found 9582 net(s) into or over blocks that
need sharper edges``), grew the cell area from 8,371 to 9,482 um2 and left 8 edges over capacity. The router buffers
nets into and over hardened blocks against crosstalk, which no limit of the specification asks for, so a hook of
the top (``tools/hooks``) turns that off and the same route then added 5 buffers.

Most hold ends of the top are scan inputs between registers on different leaves of the tree. With the kit's delay
cells allowed in the tree stage's hold repair, that stage took 2,491 cells against 4,107 buffers, and the area after the stage fell from 8,403 to 8,253 um2.
In ``top_route_1`` the tree stage added 1,582 hold cells and the global-route stage 3,235 buffers.

With the partition of 2e34d13 the global route ended with 12 edges over capacity, all in the row channels beside
the central channel (x = 140 to 157 um, at the partitions' south edges), where the weight and partial-sum buses
turn out of the central channel. Holding back 30% of M2 and 10% of M4 and M6, against the partition's 50%, 15% and
15%, left no overflow.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - placed
     - tree
     - global route
     - detailed route
   * - setup WNS, slow
     - 38.7 ps (ideal clocks)
     - 0.6 ps
     - 18.9 ps
     - 28.4 ps
   * - setup WNS, fast
     -
     - 167.7 ps
     - 177.9 ps
     - 221.1 ps
   * - hold WNS, slow
     - 20.9 ps (ideal clocks)
     - 19.2 ps
     - 26.8 ps
     - 9.7 ps
   * - hold WNS, fast
     -
     - 10.0 ps
     - 10.2 ps
     - 8.3 ps
   * - cell area, taps included
     - 8,010.8 um2
     - 8,213.2 um2
     - 8,504.0 um2
     - 8,504.0 um2
   * - overflow or router markers
     -
     -
     - 0 edges
     - 0 markers

The route has 631,000 um of signal wire, 71,000 um of it on M7 over the partitions, and the final database
holds 1,565,654 filler cells. SLVT cells are 16.5% of the top's cells. Every M6 supply shape of each partition has
cuts to the top's M7 straps of its net (34 of 34 for each net of each partition, 306 to 340 cuts a partition and
net, ``reports/partition_supplies.txt``). The GDS holds the top, the partition's own GDS and the kit's cells, with
one copy of each kit cell.

``top_congestion.png`` was made as the congestion picture of the global route and ``top_routed.png`` as the
routed top, both from ``top_route_1`` (``convert -strip -colors 64``). Both files now hold the pictures of later
runs, ``top_routed.png`` that of the routed top on the outline of release 1.1 (``top_outline_so_4``).

Sign-off
--------

``signoff run signoff/ptu_top.toml --only slack,electrical,clocks,placement,routing,grid`` on the files of
``top_route_1`` (``build/signoff_top_be``) passed placement (4 of 4 items), electrical (13 of 13) and slack
(42 of 42). Its worst slacks with its own extraction, in each mode and corner:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
   * - func
     - slow
     - 26.2 ps
     - 23.5 ps
   * - func
     - typical
     - 149.8 ps
     - 16.3 ps
   * - func
     - fast
     - 206.4 ps
     - 8.6 ps
   * - shift
     - slow
     - 696.2 ps
     - 23.5 ps
   * - shift
     - typical
     - 799.0 ps
     - 16.3 ps
   * - shift
     - fast
     - 853.6 ps
     - 8.6 ps

Clocks (16 of 16), grid (7 of 7) and routing (6 of 6) passed too, and the run ended SIGNOFF PARTIAL with all six
checks passed, after 113 minutes on one thread for each timing session. The first pass of the routing check found
60 markers in one tile of the west strip (M2 and M3 spacing and end-of-line keep-out), and the check's own recheck
of that strip left none.

.. code-block:: text

   figures: setup_slack_ns=0.026236 hold_slack_ns=0.00861 clock_latency_ns=0.762 clock_skew_ns=0.0493
            port_skew_ns=0.0256 clock_slew_ps=25.4 router_violations=0 wire_length_um=631021 vias=522677
   PASS  routing      6 of 6 items passed
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The sign-off's setup slack at the slow corner (26.2 ps) lies 2.2 ps under the flow's own extraction (28.4 ps),
and its fast-corner hold slack (8.6 ps) 0.3 ps over the flow's (8.3 ps).

The sign-off counts 7,952.5 um2 of cells without taps, against the flow's 8,504.0 um2 with them.

Open points
-----------

The tree is deep (9 to 17 levels on core_clk) and most hold cells mend scan inputs between leaves, so a tree
with a longer common trunk may give back setup slack and part of the 4,817 hold cells. That was not tried.
Each ``make`` call writes the partition's three views again, because make takes the grouped rule of the LEF and
slow view as out of date for no stated reason (``update target ... due to: unknown reasons``). Their content is the
same each time, so the top's stages normally stay as they are, but one call also redid the top's detailed route
without a change of content that could be found. The
final database holds 1.57 million filler cells over the top's sparse rows (13.4% of the free core area is
cells), which makes the DEF 200 MB and the GDS 221 MB.

What was not run
----------------

The sign-off run covered slack, electrical, clocks, placement, routing and grid only. Antennas, power, IR drop,
DRC and LVS on the merged GDS, parasitics, equivalence and the flat timing across the hierarchy were not run on
this layout. The top is timed by the partition's views, so paths inside the partitions are left out, and the
memories have one timing view.
