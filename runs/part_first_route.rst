Partition: first route
======================

Runs ``part_route_1`` and ``part_route_2`` took the placed partition through the clock
tree, repair at the slow and fast corners, global route, detailed route and fill to
``build/ptu_part/final.def`` and ``final.gds``, and then ran the sign-off groups
``slack``, ``electrical``, ``clocks``, ``placement`` and ``routing`` on the routed DEF.
Both runs passed all five groups. ``part_route_2`` is the flow as committed in 9f237db,
built by ``make part-gds part-grt part-final part-abstract`` in about three minutes on
four threads, and took six minutes in sign-off.

The clock tree
--------------

The memories are taken off the clock before the tree is built and hung on it afterwards,
so that the tree builder does not give them a tree of their own. In ``part_route_1``
each memory clock pin was joined to the nearest register leaf net. A memory clock pin
loads about 25 fF, as much as 60 flops, and the leaf that took D1 then drove 41 pins and
50 fF. Sign-off read the worst clock slew there:

.. code-block:: text

   slew/func/TT   56.035 ps (at most 60), g_group[3].u_group/hold_enable$_DFF_P_/CLK

In ``part_route_2`` every memory has a buffer of its own beside the nearest leaf buffer,
fed from the same net, and that leaf keeps its load.

Both the hookup of ``part_route_1`` and the first version of the new one took the nearest
leaf of any kind, including leaves behind the clock gates of the lane groups and of the
weight registers. In the first trial of ``part_route_1``'s stage this put D0, H0, P and
V0 behind clock gates, and the first version of the new hookup put D0, G0, G1, H0, V0
and V1 there, so that each memory's clock would have stopped with the gate's enable.
Timing does not show this, and it was found by reading the stage log. The log of
``part_route_1`` itself was overwritten, so its layout is taken as wrong on the same
grounds. The stage now takes only leaves whose clock reaches the port through buffers
alone, and fails if a memory ends up behind a clock gate. With the gated leaves let
through again on a scratch copy it stopped with
``FLOW ERROR: memory u_d0/u_ram is clocked behind a clock gate``.

The routed netlist of ``part_route_2`` was proved equal to the RTL by the flow's
equivalence job (``make part-equivalence`` with ``PART_EQUIVALENCE_NETLIST`` set to
``final.v``, scan enable held low, memories compared at their pins).

Repair and the rounding stage
-----------------------------

The flow repairs with the scan enable left free, so that the shift paths, which share
their hold checks with the functional mode, are repaired too. About 3,100 hold buffers
went in, most of them on scan paths from one flop to the next. In a trial without a
bound on it, the requantizer's rounding stage came out at 289 ps of setup slack at the
slow corner, under its reserve of 300 ps, because the product register was clocked
44 ps after the hidden byte. Setup repair now sees that stage bounded at the period
less the reserve, and the bound is taken back before the reports. It then came out at
432 ps.

Global route
------------

With 30% of M3 and 20% of M4 to M6 held back, 7 to 15 gcell edges in the west lane
channel (x = 19 to 36 um, y = 64 to 73 um) stayed one track over the adjusted capacity,
and more passes of the router did not clear them. The placed design alone showed 26 such
edges, so they come from the placement, not from the tree or the repair. With 15% held
back on M3 to M6 (M2 stays at 50% for pin access) the global route has no overflow, and
the router cleared every marker in seven passes and 14 seconds. The router's own
estimate puts 3.9% of the die above what it can fill in detail, against 0.8% in the
first trial with the larger reserve.

The congestion picture (``runs/part_congestion.png``, made by ``flow/picture_congestion.tcl``
at eb7244b from the global route of ``part_route_2``) is the viewer's own global route of the same placement with the same
adjustments, because the viewer cannot read the layout tool's routes. Over the memories
it shows the lower layers that their obstructions take. The layout picture
(``runs/part_routed.png``) was made by ``flow/picture_routed.tcl`` from the ``final.def``
of ``part_route_2``; the file now holds the same picture of the release run ``release_1_0_1``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless marked)
     - ``part_route_1``
     - ``part_route_2``
   * - setup slack, func, SS
     - 41.7 ps
     - 41.5 ps
   * - hold slack, func and shift, FF
     - 11.9 ps
     - 9.7 ps
   * - clock slew at a register pin, TT (limit 60 ps)
     - 56.0 ps
     - 30.6 ps
   * - clock skew
     - 39.7 ps
     - 19.0 ps
   * - port register skew, SS (limit 50 ps)
     - 12.7 ps
     - 7.0 ps
   * - clock latency, SS
     - 295 ps
     - 294 ps
   * - router markers
     - 0
     - 0
   * - global route overflow (flow)
     - not recorded, 7 to 15 edges in trials
     - 0
   * - rounding stage setup slack, SS (flow)
     - not measured
     - 431.8 ps
   * - cell area without taps and fill
     - 4,488.9 um2
     - 4,452.7 um2
   * - utilization as the plan defines it (flow, taps included)
     - 60.5%
     - 60.1%
   * - SLVT share of cells (flow)
     - 9.2%
     - 7.4%

The worst setup path at SS runs from ``g_group[3].u_group/first`` into the lane
accumulator ``g_lane[3].u_lane/sum[31]``. The worst hold path is a scan path into
``g_group[2].u_group/g_lane[3].u_lane/hold[31]/SI``. The memory inputs keep 18 ps of hold
slack at FF against their library hold time of 50 ps, because the memories are clocked
about 36 ps after the flops. The memory timing views are typical only and carry the 10%
derate of the constraints, so paths through them are estimates.

Open items
----------

Utilization rose from 55.9% after placement to 60.1%, against the target of 56%. The
tree adds 265 buffers, hold repair about 3,100 buffers and setup repair a net 135, which
come to 312 um2. The floorplan's allowance for buffers, 3.5% of the logic area or about
135 um2, covers less than half of that, and the placement's own repair draws on it too.

A second sign-off run on ``part_route_2`` with the groups ``drc``, ``lvs``, ``macros``,
``grid`` and ``antenna`` passed the first four, and antenna is not applicable in this
kit. The DRC deck ran on 42 of the die's 209 windows of 10 um, and 15,666 markers in the
11 rules that stock blocks break too were not judged. LVS traced the GDS's metal and
vias to the cells' pins, with the memories as black boxes taken as their LEF pins,
since the kit has no drawing of them. The GDS holds them as empty cells named like their
LEF macros. The DEF is read by the GDS merge with 1000 units a micron into KLayout's
0.25 nm grid, which it reports as a warning.

Not run: power and IR drop, gate-level simulation, DRC on the other 167 windows, and
the top on these views.
