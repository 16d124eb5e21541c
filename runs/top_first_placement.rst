Top: first placement
====================

Run ``top_place_1`` placed the top at commit 4d2538e (``make top-check top-place``),
with the eight partitions read from the abstract and slow timing view of the placed
partition of run ``part_place_1``. Synthesis, floorplan, power grid, scan swap, global
placement, spare cells, stitching and detailed placement took 82 seconds on four threads,
the partition's own stages included.

The die is 250.560 by 779.220 um. The partitions stand at R0 in two columns of four, with
channels of 9.996 um between the columns and 9.956 um between the rows, behind a west
strip of 20 um and under a north strip of 10 um. The target check met every target.
The top's cells fill 26.7% of its rows, which are the strips and channels. Its 118 spare
clusters take 3.06% of its cell area, eight of them beside the output path and the
register block, and 16 of their 236 spare flops hang on ``cfg_clk`` leaves. The early
sign-off run on ``7_place.def`` gave SIGNOFF PARTIAL with lock, placement, constrained,
exceptions and sdc passed.

Stitching
---------

The first stitching ran every chain away from the south edge and back, as in the
partition, while the top's scan ports are on the north edge. Each chain therefore ended
about 700 um from its port, and the worst path was a chain end:

.. code-block:: text

   Startpoint: u_row3/even[84]$_DFF_P_
   Endpoint: scan_out[34] (output port clocked by core_clk)
                               -711.5   slack (VIOLATED)

The stitching step now takes the edge of each clock's ports into account, and hands the
stripes to the chains in the order of their ports along that edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS at SS, estimated wires, ideal clocks
     - -711.5 ps
     - -502.4 ps
   * - setup TNS
     - -109,403 ps
     - -90,164 ps
   * - hold WNS
     - 10.2 ps
     - 10.5 ps
   * - chains 32 to 35 and 36
     - 2,296, 2,296, 2,296, 2,297 and 183 flops
     - the same

Open paths
----------

The placement stages repair slew, load and fanout but not timing, so these misses stand
for the clock tree and timing repair steps, which have not been run. They are listed
because three of them come from the plan rather than from the placement:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Cause
   * - ``u_layer_ctl/out_scale`` to ``u_out_arith/g_channel[3].u_channel/zero_1``
     - -502.4 ps
     - control value and the first stage of the output conversion in one cycle
   * - ``u_part4``, ``u_part6`` scan outputs to ``scan_out[18]``, ``[25]`` to ``[27]``
     - -466 to -353 ps
     - the partition chains go straight to ports on the north edge, up to 700 um away,
       under the functional budget of 350 ps that applies to every port
   * - ``u_wt_dist/north_data`` to ``u_row3/part_wt_data``
     - -352.8 ps
     - the weight trunk from the north register to the bottom row, about 650 um, in one
       cycle, as the design review's row 11 foresaw
   * - ``u_out_arith/g_channel[3].u_channel/zeros_1`` to ``exponent_2``
     - -353.2 ps
     - logic depth of the output conversion stage

The scan outputs of the partition chains cannot meet a functional budget of 350 ps from
the south rows without a register stage near the ports or a budget that does not apply
to them in function. The routing, overflow and DRC figures do not exist yet.
