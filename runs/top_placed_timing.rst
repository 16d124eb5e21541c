Top: placed timing at the slow corner
=====================================

Runs ``top_place_2`` to ``top_place_6`` placed the top with ``make top-place top-check``, each from a clean
export of its commit, on four threads, with the partition built at the same commit and read from its abstract
and slow timing view. Timing is at SS with the 5% derates and the uncertainty of the constraints, estimated wires
and ideal clocks. The first placement (``top_place_1``) had a worst setup slack of -502.4 ps. The last run meets
every setup path with 34.8 ps to spare, and the target check met every target in all five runs.

Setup repair
------------

The placement stage repaired slew, load and fanout only. A setup repair at the end of it, after the first
legalization, took the partition from -33.5 to +36.2 ps and the top from -502.4 to -291.1 ps (``top_place_2``,
commit 62c79bb). The message of that commit quotes -150 ps from a run on a working tree whose register block
held edits that were not yet committed, and the gap between the two results shows how much the placement of the
20 um strip moved with a small change. The paths that repair left were long wires, not logic:

.. code-block:: text

   u_out_arith/g_channel[0].u_channel/kept_2[12] -> large_3[23]      -291.1  (19 of 38 cells are repeaters)
   u_layer_ctl/out_scale[20] -> g_channel[3].u_channel/sum_1[27]     -265.6
   u_part7 -> scan_out[31]                                           -181.9  (164 ps inside the partition,
                                                                              12 repeaters over 700 um)
   u_norm/u_sequencer/operand_b[7] -> u_norm/u_mul/sum_1[23]         -154.0
   scan_in[25] -> u_part6/scan_in[1]                                  -88.8
   u_wt_dist/north_data[12] -> u_row3/part_wt_data[12]                +24.9

Control values, weight trunk and scan ports
-------------------------------------------

OUT_SCALE reached the first stage of the output conversion, and IN_SCALE and EPSILON the normalizer's operand
registers, straight from the layer control. Each now has a copy beside its reader, and the sequencer's copies
are sanitized. The weight trunk went from the north register to all four row registers in one cycle and now
passes the rows in turn, with each partition's valid beside the data and LOADED three cycles later. Each
partition chain passes a plain flop on its way in from its scan port and another on its way out. Without the
stages, the scan output of ``u_part7`` needed 802 ps against 620 ps although repair had buffered its 700 um.
``top_place_3`` (commit d0eade0) reached -36.2 ps with the 20 um strip, and the worst paths were now the output
conversion's second stage and the normalizer's multiplier. In ``top_place_4`` the placer put the stages between
y = 371 and 776 um, on the way from the north edge to the partitions, and the four kinds of stage path (port to
stage, stage to partition, partition to stage, stage to port) have 146 to 210 ps of slack.

West strip
----------

In ``top_place_3`` the 20 um strip held 3,684 um2 of cells, 90% of them spread between y = 258 and 691 um, and
4,036 um2 lay outside it, much of the strip's logic among them. The plan derives a strip of 50 um from the
measured cell area. In ``top_place_4`` (commit 818da95) the strip holds 5,502 um2, 90% of it between y = 299 and
542 um around the pair pins, and 1,971 um2 lie in the channels and the north strip. The message of commit
3982ead quotes +39 ps from a run on a working tree whose partition views came from an abstract script with
uncommitted edits, and the clean run gives +33.7 ps. The worst paths are now mostly logic within one stage, and
the scan stages and row registers have room:

.. code-block:: text

   u_psum_tree/rows[1] -> u_psum_tree/sum[23]                                         33.7
   u_out_arith/g_channel[1].u_channel/carry_1[5] -> exponent_2[7]                     35.0
   u_norm/x_lane[0] -> u_norm/u_stats/u_sum/sticky_1                                  40.2
   scan_out_stage[26] -> scan_out[26]                                                146.2
   u_row3/part_wt_data[83] -> u_part6/wt_data[83]                                    152.5

The output conversion's second stage, which had -353 ps at the first placement, is now 30 cells of logic with no
long wire and meets with 35.0 ps, so it was not pipelined again. The path from the partition's port register to
``pair_out_valid`` stays at 11 cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_place_1``
     - ``top_place_2``
     - ``top_place_3``
     - ``top_place_4``
     - ``top_place_5``
     - ``top_place_6``
   * - change
     - first placement
     - setup repair
     - local copies, trunk chain, scan stages
     - 50 um strip
     - routed partition views
     - weight pins over the trunk
   * - setup WNS
     - -502.4 ps
     - -291.1 ps
     - -36.2 ps
     - 33.7 ps
     - -29.2 ps
     - 34.8 ps
   * - setup TNS
     - -90,164 ps
     - -68,959 ps
     - -205 ps
     - 0 ps
     - -534 ps
     - 0 ps
   * - hold WNS
     - 10.5 ps
     - 21.8 ps
     - 6.3 ps
     - 9.4 ps
     - 12.0 ps
     - 13.5 ps
   * - cell area, taps included
     - 8,142.7 um2
     - 8,059.8 um2
     - 8,227.2 um2
     - 8,024.6 um2
     - 8,130.2 um2
     - 8,022.2 um2
   * - die
     - 250.6 x 779.2 um
     - 250.6 x 779.2 um
     - 250.6 x 779.2 um
     - 280.6 x 779.2 um
     - 280.6 x 779.2 um
     - 280.6 x 779.2 um

Partition views from the routed design
--------------------------------------

From commit 9f237db the partition's views come from its routed design, and the top synthesizes and places
against them. ``top_place_5`` (commit 5107def) then gave -29.2 ps, within the target but no longer met:

.. code-block:: text

   u_norm/u_sequencer/busy -> u_norm/u_mul/sum_1[29]                -29.2  (operand select, Booth select,
                                                                             six levels of FAx1)
   u_psum_tree/sum[35] -> u_out_arith/g_channel[1].u_channel/sum_1[9] -28.7
   wt_valid -> u_wt_dist/offset[2]                                   -26.1  (260 ps of repeaters from the pin)

The pin placer had spread the weight pins over the north edge without a plan, with ``wt_valid`` at x = 97 um,
``wt_last`` at 45 um and the data between 159 and 256 um, so the trunk's counter lay about 300 um of wire from its
valid. The weight pins now take an 80 um span above the central channel (x = 121 to 201 um), the trunk's logic sits
beneath them, and ``top_place_6`` (commit 842885a) meets every path:

.. code-block:: text

   u_norm/u_sequencer/operand_a[15] -> u_norm/u_mul/sum_1[33]                         34.8
   u_norm/u_stats/square_lane[3][23] -> u_norm/u_stats/u_square_sum/sticky_1          37.1
   out_scale_copy[28] -> u_out_arith/g_channel[3].u_channel/sum_1[31]                 41.2
   wt_valid -> u_wt_dist/ready                                                        67.9
   scan_out_stage[26] -> scan_out[26]                                                186.3

The two multipliers' first stages stay the tightest logic. Their slack moved by 60 to 70 ps between runs with
nothing changed in them, so they are the first paths to watch after the clock tree and routing.

``top_placed.png`` is the placement picture of ``top_place_6`` from ``make top-place``, scaled to 40% with
ImageMagick (``convert -resize 40% -strip -colors 64``).

Checks and what was not run
---------------------------

After the RTL change ``make -C tests/arith test``, ``tests/top_smoke/run.sh`` and ``tests/latency/run.sh`` passed
(11 cycles). ``signoff run signoff/ptu_top.toml --only design,bench`` on a clean export of commit 9a17054, which
holds this RTL and the bench's ten runs, passed 14 of 14 design items and 14 of 14 bench items. The partition's RTL
was not changed, so its test was not run. An early sign-off run on the ``top_place_4`` DEF gave SIGNOFF PARTIAL
with placement, exceptions, sdc and constrained passed. It found no partition Liberty at the path of the sign-off
configuration, so paths through the partitions were not judged there, and the lock was not compared because the
export had no lock folder beside it.

All figures are at placement. The top has no clock tree or routing yet, ``top_place_2`` to ``top_place_4`` read
views of the placed partition, and the SRAM models have a single timing view, so these figures are estimates. The
scan stages have not been through a scan shift simulation, and the chain lengths at the top's ports are not stated
in the interface specification.