Top: timing ECO on the weight inputs
====================================

The routed top missed setup at the slow corner in its sign-off by up to 3.8 ps. Every
failing path runs from a weight input ``wt_data[*]`` into ``u_wt_dist/north_data[*]``.
The input delay of 550 ps counts from the register nearest the mean clock arrival, and
the capturing registers are clocked about 135 ps before it, so each path has about 315 ps
from the port to the capture edge, before uncertainty and setup time. Hold repair had put
hold cells on each of them. The sign-off's setup report shows the worst one:

.. code-block:: text

   0.8995 ^ u_tok_store/half[1].bytes[140]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   1.4495 v input external delay
   1.4990 v hold26500/Y (BUFx2_ASAP7_75t_R)
   1.6045 v hold23283/Y (HB4xp67_ASAP7_75t_R)
   1.7138 v hold23284/Y (HB4xp67_ASAP7_75t_R)
   1.7649 ^ u_wt_dist/north_data[110]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  -0.0038   slack (VIOLATED)

Run ``top_timing_eco_1`` applied ``flow/timing_eco.tcl`` at 795a454 to a copy of
``build/ptu_top/10_route.odb`` in ``build/timing_eco``. That database was built from
sources equal in content to those of d9507a9.

Extraction gap
--------------

The flow's own final report read the same paths at +8.3 ps. To count the misses and
measure the gap, the routed database was timed again in a session of its own with the
sign-off's libraries, its slow-corner SPEF and the committed functional SDC, the SPEF read
before the SDC as the sign-off does. That session found the same 23 failing endpoints as
the sign-off, all ``north_data`` bits, worst -3.78 ps. It agrees with the sign-off's own
figures within 0.3 ps on every ``north_data`` endpoint, and reads a few internal
endpoints up to 9.5 ps worse, none of them failing. Endpoint by endpoint, the flow's
extraction reads the 104 ``north_data`` endpoints within 60 ps of failing 11.2 to 25.4 ps
better than the sign-off's parasitics. The gap sits mostly in the clock. The flow picks
``u_out_arith/g_channel[3].u_channel/zeros_1[0]`` as the input delay's reference, at
836.4 ps, where the sign-off picks a ``u_tok_store`` register at 899.5 ps, 63.1 ps later.
The capture clocks also come out later in the sign-off's parasitics, by an amount that
varies from leaf to leaf (50.1 ps at ``north_data[110]``).

A margin of 15 ps would have missed ``north_data[126]``, which fails at -0.6 ps in the
sign-off's parasitics and reads +20.5 ps in the flow. Its path carries hold buffers
and no delay cell. The margin is therefore 26 ps, just above the largest gap on these endpoints.
On this database every endpoint that the flow reads at 26 ps or more reads +8.0 ps or
more in the sign-off's parasitics.

Swaps
-----

The first session extracts as the flow does, times both corners, and takes the worst path
of each endpoint below the margin. It steps one hold cell on that path to the next narrower
cell of its ladder (HB4xp67, HB3xp67, HB2xp67, HB1xp67, and for hold buffers BUFx4, BUFx3,
BUFx2). A narrower cell keeps the origin and fits in the old cell's box, so no cell moves.
A step is kept only where setup through the cell gains and its hold slack stays at the hold
margin of 10 ps at both corners. The second session reads the routed database again,
applies the swap list, destroys the wires of the swapped cells' nets, and routes them with
an incremental global route and a detailed route.

The 36 endpoints below the margin took one swap each, and no step was refused. The
table gives the gains of the swapped endpoints, with the flow's extraction of the new
wiring and with the sign-off's parasitics of the old wiring.

.. list-table::
   :header-rows: 1

   * - Swap
     - Cells
     - Setup gain, flow (ps)
     - Setup gain, sign-off parasitics (ps)
     - Hold change at fast, sign-off parasitics (ps)
   * - HB4xp67 to HB3xp67
     - 25
     - 24.0 to 29.4
     - 27.1 to 29.0
     - -10.5 to -8.5
   * - HB3xp67 to HB2xp67
     - 7
     - 25.6 to 27.0
     - 25.8 to 26.6
     - -9.9 to -7.8
   * - BUFx4 to BUFx3
     - 4
     - 12.0 to 16.6
     - 14.2 to 14.8
     - -5.8 at ``north_data[66]``, the others above 55 ps after

The BUFx4 swaps are on ``north_data[126]``, ``[66]`` and ``[71]`` and on
``u_norm/mul_result[2]``. After extraction of the new wiring, the swapped endpoints came
out within -3.1 to +1.8 ps of what the first session had predicted.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS at slow, flow extraction (ps)
     - +8.3
     - +27.1
   * - hold WNS at fast, flow extraction (ps)
     - +1.6
     - +1.6
   * - hold WNS at slow, flow extraction (ps)
     - +6.6
     - +6.6
   * - setup WNS at SS, sign-off parasitics (ps)
     - -3.78
     - +8.00
   * - failing setup endpoints at SS, sign-off parasitics
     - 23
     - 0
   * - hold WNS at FF, sign-off parasitics (ps)
     - +7.16
     - +7.16
   * - hold WNS at SS, sign-off parasitics (ps)
     - +11.92
     - +11.92
   * - worst hold at FF of the swapped endpoints, sign-off parasitics (ps)
     - +39.4
     - +31.6
   * - router markers
     - 0
     - 0
   * - standard-cell area (um2)
     - 8753.3
     - 8752.7

The router left no marker, and the layout tool's wiring check found no open in the start
or the result. A comparison of the two databases' DEF shows 36 cells with a new master and
none moved, added or removed, and 66 nets with new wiring, all of them nets of swapped
cells. The worst setup endpoint after the ECO is ``north_data[93]`` at +8.0 ps in the
sign-off's parasitics, which the flow reads at +27.7 ps, above the margin, so it was left
alone. The first session took 12 s and the second 18 s, both on four threads. The
finishing stage, run on a copy of the result, placed filler in the freed sites and
reported setup at +27.1 ps.

Not checked
-----------

The sign-off was not run on the result. The figures with the sign-off's parasitics come
from the re-timing session, which reads the SPEF of the unchanged layout, so the 66
rerouted nets carry the parasitics of their old wiring. The GDS, DRC, LVS and antenna
checks of the changed top were not run. The flow's worst hold at fast is +1.6 ps, below
the hold margin, on a path without a swapped cell. It is unchanged and outside this ECO. The script is not yet a stage
of the make file, so ``make`` does not run it. On the routed partition its first session
found no endpoint below the margin and chose no swap.
