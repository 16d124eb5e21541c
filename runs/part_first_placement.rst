Partition: first placement
==========================

Run ``part_place_1`` took the partition at commit 1f84f29 from a clean export through
synthesis, floorplan, power grid, scan swap, global placement, spare cells, scan
stitching and detailed placement (``make part-check part-place``) in 37 seconds on four
threads.

Floorplan
---------

The floorplan script sized the core from the netlist for 56% utilization as the plan
defines it:

.. code-block:: text

   floorplan: cells 3459.1 um2, scan 392.8, spares 115.6, buffers 134.8, taps 120.2
   floorplan: core 104.652 x 180.900 um, macros 11387.5 um2

The core height is the centre column (84.0 + 46.8 + 42.0 um of macros and two gaps of
4 um) rounded up to whole rows, and the die is 105.732 by 181.980 um. The buffer
allowance of 3.5% was set from the run before this one, in which 5% left the placed
design at 55.2%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS at SS, estimated wires, ideal clocks
     - -33.6 ps
   * - setup TNS
     - -50.5 ps
   * - hold WNS
     - 4.8 ps
   * - cell area, taps and spares included
     - 4,207.8 um2
   * - utilization as the plan defines it
     - 55.8%
   * - rows filled
     - 74.7%
   * - scan flops in four chains
     - 1,379, 1,380, 1,379, 1,380
   * - spare clusters (10 gates and 2 scan flops each)
     - 65, 4 of them beside the requantizer's product register
   * - spare share of the cell area
     - 3.12%

The target check (``make part-check``) met every target. The early sign-off run
(constraints, exceptions and taps on ``7_place.def``) gave SIGNOFF PARTIAL with lock,
placement, exceptions, constrained and sdc passed.

The setup misses are on paths into the accumulators of the lanes and the requantizer,
and are left to the clock tree and timing repair steps, which have not been run. Routing
has not been run, so neither overflow nor DRC counts exist yet. The timing views are
typical-only for the SRAMs and carry the 10% derate of the constraints.

Checks seen to fail
-------------------

Each check of the flow was run once on a bad input in a scratch build and stopped the
flow with status 1:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Message
   * - ``set_false_path -to [get_ports psum_dta*]`` added to the constraints
     - ``constraints match nothing: get_ports psum_dta*``
   * - output delays removed from the budgets
     - ``timing setup has gaps, see reports/floorplan_setup.rpt``
   * - V0 moved 3 um past the east edge of the core
     - ``macro u_v0\/u_ram lies outside the core``
   * - P moved 6 um north onto D0
     - ``macros u_p\/u_ram and u_d0\/u_ram overlap``
   * - one cell's VDD pin disconnected after placement
     - ``1 supply pins are unconnected``

The target check was run on a copy of the placed design with G0 turned to R0, one cell
moved next to it and one scan input opened. It reported 17 misses and exited with
status 1, among them:

.. code-block:: text

   MISS: 7503 rows and cells in macro halos
   MISS: macro G0 has its pins on the west side
   MISS: macro columns: not G0 and G1 on the west edge
   MISS: chain 2 splits or stops after 1296 flops at _04400_ (0 scan loads: )
   MISS: 89 scan flops are in no chain
   MISS: chains are not balanced: 1384, 1385, 1296, 1385

The manufacturing-grid test of the macro check cannot fail in this kit, because its grid
of 1 nm equals the database unit.
