Top: hold repair after routing
==============================

The signed-off top (``top_signoff_3``) met hold at FF by +2.2 ps, on ``wt_data[113]`` to
``u_wt_dist/north_data[113]``, against +7.2 ps before the timing ECO's threshold swaps. The flow read that end at
+12.0 ps. The correlation of flow and sign-off (run record Flow against sign-off timing on the routed top) puts the flow's hold optimism
at up to 7.9 ps on port inputs and 18.9 ps on the partitions' inputs (p99 of the near ends), and a trial that
raised the margin in every stage lost 13 ps of it in detailed routing. The repair therefore comes after
routing, where nothing takes it back.

Cause
-----

The weight input registers ``u_wt_dist/north_data`` sit on late leaves of the top's tree. At FF in the
sign-off, ``north_data[113]`` is clocked at 547.9 ps, while the input budgets count from
``out_scale_copy[1]`` at 470.5 ps, near the mean. Each weight input then has a window of about 60 ps between
setup at SS and hold at FF, and the flow's repair placed it with 10 ps of hold in the flow's view, which the
sign-off reads 4.1 to 9.8 ps lower on these 56 ends (mean 6.5 ps). On the same ends the flow reads setup 1.0 to
16.7 ps lower than the sign-off.

Fix
---

A stage of its own in the top's timing ECO step (``flow/ptu_top/hold_eco.tcl``, after the threshold swaps),
again with a session that chooses on extracted wires and one that applies the choice to the routed database:

- ends below the hold margin plus the measured optimism of their class are taken: 18 ps for ends that an input
  port reaches and 29 ps for the partitions' inputs, at the fast corner;
- the path's own cells first step to a slower threshold flavour or a narrower buffer in their own place, one
  step at a time while hold gains and setup through the cell stays above 16 ps (the setup margin and the 5.9 ps
  of setup optimism on port inputs);
- an end still short gets one buffer or delay cell before its pin, the fastest of ``BUFx2`` (SLVT, LVT, RVT)
  and ``HB1`` to ``HB4`` that reaches the target, else the largest that keeps the setup floor;
- only the new cells are legalised, the touched nets lose their wires and are routed again.

A delay cell costs about twice at SS what it gives at FF on these ends, so the fastest buffer comes first.
Resizing an input buffer from ``BUFx4`` to ``BUFx3`` made hold worse (11.0 to 6.8 ps) by lightening the port's
load, and the stage refuses such steps.

Runs
----

``top_hold_1`` built the top from its routed database in a checkout of its own (main at 42574ba with the stage
added), the partition unchanged byte for byte (``final.def`` fd1fa7f9). The stage took 16 swaps and 73 cells
(45 ``BUFx2`` SLVT, 4 LVT, 11 RVT, 4 ``HB1``, 9 ``HB2``), 5.2 um2, and routed them with no marker. 22 of the 100
ends stay below their target in the flow, all weight inputs whose window is too narrow for another step.
``signoff run signoff/ptu_top.toml --only slack -j 6`` judged the result in 18 minutes and passed (both modes,
three corners; in shift mode hold +7.4 ps at FF and setup +599.2 ps at SS):

.. list-table::
   :header-rows: 1

   * - Figure
     - top_signoff_3
     - top_hold_1
   * - hold, func FF, worst
     - +2.2 ps (``north_data[113]``)
     - +7.4 ps (``north_data[46]``)
   * - hold ends under 8 ps, func FF
     - 23
     - 3
   * - setup, func SS, worst
     - +7.4 ps (``u_wt_dist/part[0]``)
     - +7.4 ps (``u_wt_dist/part[0]``)
   * - flow's final hold at FF, setup at SS
     - +9.3, +6.7 ps
     - +9.4, +6.7 ps
   * - cell area
     - 8,979.0 um2
     - 8,984.2 um2

The hold margin of the top at FF is back to +7.4 ps, above the +7.2 ps of ``top_signoff_2``, with setup
unchanged. The other sign-off checks were not run on ``top_hold_1``. The stage is in the flow from the commit
that brings this record, and the release run judges the layout that it makes.

Second pass (release 1.0.1)
---------------------------

With the layouts of the fanout limit (run record Fanout limit), one pass of the stage left
``scan_in_stage[15]`` at -8.0 ps of hold at FF by the flow once routed, though the choice had read it at
+19.9 ps. The stage now runs twice (``HOLD_PASSES = 1 2`` in the make file): the second pass chooses again on
the routed result of the first. A swap is undone by restoring the old cell directly, since a narrower cell's
box refused the way back and the apply session then named a swap from a cell that it did not hold. In the
build of ``release_1_0_1`` (reports ``hold_eco_summary_1.txt`` and ``hold_eco_summary_2.txt`` of the top):

.. list-table::
   :header-rows: 1

   * - Figure
     - after pass 1
     - after pass 2
   * - swaps, hold cells
     - 504, 190
     - 11, 5
   * - flow's hold at FF, worst
     - -8.0 ps
     - +8.6 ps
   * - flow's setup at SS, worst
     - +29.8 ps
     - +29.8 ps
   * - cell area
     - 8,881.3 um2
     - 8,881.7 um2
   * - router markers
     - 0
     - 0

The sign-off's figures of that layout are in the run record Release 1.0.1. Its worst hold end at FF,
``u_row0/part_wt_data[75]`` to ``u_part1/wt_data[75]``, reads +0.8 ps at the sign-off and +29.5 ps on the
flow's extraction, above the stage's 19 ps allowance for the partitions' inputs. The difference is the
extraction's (run record Flow against sign-off timing, section Extraction as the cause).
