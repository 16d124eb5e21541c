Top: outline of release 1.1
===========================

Release 1.0.1 closed the top in a die of 281.88 by 779.22 um (219,647 um2), with a west strip of 50 um that its
cells filled to about 18%. The outline of release 1.1 narrows the strip to 558 sites (30.132 um) and the east
strip to 38 sites (2.052 um), with a central channel of 182 sites (9.828 um), for a die of 255.852 by 779.22 um
(199,365 um2). The derivation is in the implementation plan, section Outline of release 1.1. The partitions are
unchanged (``final.def`` eabc6bf9). Each trial below ran the top from its floorplan with ``make top-grt
THREADS=4`` and was judged at placement and global route before it was routed.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed setup, SS
     - Global route
     - Setup and hold at global route
     - Cells at global route
   * - ``top_outline_1``
     - the outline, pair pins at their 1.0.1 places
     - +34.5 ps
     - 518 tracks over on 452 gcell edges, 129% at (134.5, 394.4) um
     - not reached
     - not reached
   * - ``top_outline_2``
     - soft placement blockage over the central channel
     - +21.3 ps
     - 1 track over on 1 edge
     - +0.5 ps, +1.0 ps
     - 9,323 um2
   * - ``top_outline_3``
     - ``core_clk`` over the east column, as in 1.0.1
     - -8.7 ps
     - 2 tracks over on 2 edges, none in the final report
     - +11.3 ps, +10.1 ps
     - 8,909 um2
   * - release 1.0.1
     -
     - +29.8 ps
     - 1 track over on 1 edge
     - +10.4 ps, +10.9 ps
     - 8,869 um2

``top_outline_1`` overflowed in the middle row channel where it meets the central channel. The horizontal gcells
there carried 27 to 32 routes for 22 to 27 tracks. The placer had spread the strip's logic east into the central
channel, which held 832 um2 of cells against 564 um2 in 1.0.1, and 125 um2 of them were the adder tree
(``u_psum_tree``, 35 um2 in 1.0.1). A soft blockage over the central channel keeps global placement out of it
and still lets the trunks' buffers be legalized there. In ``top_outline_2`` the channel held 179 um2 and the
route had no overflow left.

``top_outline_2`` met timing at global route with almost nothing to spare, and the worst ends were all weight
inputs (``wt_data`` to ``u_wt_dist/north_data``). The pin placer had put ``core_clk`` at the west end of the north
edge (x = 8.4 um), where release 1.0.1 had it over the east column (x = 263.4 um). The top's register tree
then clocked the north registers later at FF relative to the budgets' reference, so that their hold padding cost
setup at SS. ``top_outline_3`` places ``core_clk`` as far from the east column's west edge as in 1.0.1
(96.54 um, x = 243.42 um), and global route came out as in 1.0.1.

``top_outline_congestion.png`` is the congestion picture of ``top_outline_3``'s global route (``make
top-grt``, ``convert -strip -colors 64``). The strip is crowded around the pair pins at mid-height, the row
channels run warm along their length, and the partitions read full because the top routes over them on M7 only.

Hold repair on the sign-off's parasitics
----------------------------------------

The routed ``top_outline_3`` was timed by the sign-off's timing group (``signoff run signoff/ptu_top.toml
--only timing -j 4``, 11 minutes) after three versions of the top's repair after routing:

.. list-table::
   :header-rows: 1

   * - Run
     - Repair after routing
     - Flow: setup SS, hold FF
     - Sign-off: setup SS, hold FF
   * - ``top_outline_so_2``
     - layout tool's extraction with the kit's via resistances, fast corner only (on ``top_outline_2``)
     - +13.0 ps, +10.0 ps (hold at SS -3.2 ps)
     - FAIL, hold -1.9 ps at ``wt_data[70]``, 22 ends
   * - ``top_outline_so_3``
     - the same at both corners, output ports padded too
     - +24.8 ps, +10.4 ps
     - PASS, +13.6 ps, +8.9 ps
   * - ``top_outline_so_4``
     - open extractor on the routed DEF, setup recovery, then hold repair
     - +25.3 ps, +10.1 ps
     - PASS, +24.0 ps, +10.2 ps

The layout tool's extraction, even with the via resistances set, did not give the sign-off's parasitics. On the
same layout, the root clock net ``clknet_1_0_0_core_clk`` came out at 15.5 fF with 38 resistors, against 19.6 fF
with 7 in the sign-off, and the clock reached the weight registers about 45 ps earlier at SS. The layout tool's
extraction reports no coupling capacitance at all (0 coupling capacitors, against 681,372 in OpenROAD's). OpenROAD's
extraction of the routed DEF, with the kit's rules, one process corner and the kit's via resistances
(``flow/extract.tcl``), gave the sign-off's SPEF net for net. The flow's own reading on those parasitics and the
sign-off agree within 1.3 ps on setup and 0.1 ps on hold (``top_outline_so_4``).

On those parasitics the weight inputs read +13.0 ps of setup before the recovery, where the flow's own extraction
had given +24.8 ps. The recovery steps delay cells and hold buffers to narrower ones, and logic cells to faster
flavours, on the 44 ends below 30 ps, while every path through a changed cell keeps the 10 ps hold margin at both
corners. Its 48 swaps took the weight inputs to +27.4 ps and above at the sign-off. The hold repair then padded 9
ends, at both corners and on output ports too (``scan_out[33]`` had read +1.7 ps at FF). Setup at SS ends 4.8 ps
below release 1.0.1 (+28.8 ps), on ``pair_in_valid`` to ``u_in_seq/res_after`` (+24.0 ps), whose path a hold cell
from the repair before routing ends, and on the weight inputs (+27.4 ps), whose paths at SS are about 20 ps
longer than in 1.0.1. The worst hold end at FF is ``u_row0/part_wt_data[126]`` to ``u_part1`` (+10.2 ps).

Record runs
-----------

Both tops were then signed off whole at the ordinary bars with ``--record`` (``record_1_1``, seven threads each,
partly side by side), which renewed the record in ``runs/signoff.csv``. ``ptu_top`` passed 29 checks in 84
minutes: setup +24.0 ps at SS, hold +10.2 ps at FF, static drop 0.385%, 541.2 mW, 8,519.5 um2 of cells and a die of
199,365 um2. The first run of ``ptu_top_b`` failed one item, ``port_buffers``: ``reg_addr[2]`` and ``reg_addr[4]``
met logic with no buffer, because on the new layout the B change's nearest copies of those address bits were the
port nets themselves. The change now takes them behind their input buffers (6b17f20), and the second run passed
30 checks in 88 minutes, with setup +20.9 ps at SS on ``pair_in_valid`` to ``u_in_seq/res_after`` and hold
+10.2 ps at FF. The own checks then passed on both steppings, the IR sums at 1.11% of 3.0%.

Checks seen to fail
-------------------

The target check (``scripts/check_targets.tcl``) holds the die to 255.852 by 779.22 um and every pair pin to its
place in ``flow/ptu_top/pair_pins.txt``. On the placed top of release 1.0.1 it reported ``MISS: die 281.880 x
779.220 um, the plan's is 255.852 x 779.220 um``, and on a copy of the new placed top with ``pair_in_data[0]``
moved up by 0.96 um it reported ``MISS: pair pin pair_in_data[0] at 0.042 392.172 on M4, planned at 0.042 391.212
on M4``, both with exit 2.

Not run here
------------

The trials were judged by the flow and by the sign-off's timing group only; the whole sign-off ran on the final
layouts in ``record_1_1``. The release run of release 1.1 has not been made.
