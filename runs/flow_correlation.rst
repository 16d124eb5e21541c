Flow against sign-off timing on the routed top
==============================================

Every back-end stage of the flow used to read the constraints before any wires were in place. The port
budgets count from the register nearest the mean clock arrival, which the constraints pick while they are
read, and without wires the mean came out about 370 ps early (424.4 ps against 792.5 ps at the slow corner on
the routed top of the base build). The flow therefore counted the port budgets from a register far from the
routed mean, while the sign-off picks its reference on its own extraction. That is the cause of the weight
input misses of top_signoff_1 and of the broken top_route_4. Since 987bb3c the stages read the constraints with
the clocks alone and read the budgets again on their own wires. Each stage summary gives the reference's
offset from the mean (``reference_offset_ps_*``): on the rebuilt levels it stays within 0.6 ps at both corners
after the tree and within 0.2 ps after routing.

``scripts/flow_correlation.tcl`` reads the sign-off's table of endpoint slacks (``timing/func/SS`` and
``timing/func/FF``) and times the same routed database as the flow's finishing stage does, with the flow's
extraction and both corners in one session. It compares each setup end at SS and each hold end at FF and
groups them by the kinds of start and end. A difference is the flow's slack less the sign-off's, so a positive
one means the flow is optimistic. The near ends are those within 50 ps of failing at the sign-off, and p99 is
the optimism that 99% of them stay under. The script stops if an endpoint of the table has no slack in the
flow (run with ``make top-run SCRIPT=scripts/flow_correlation.tcl`` and ``SIGNOFF_TIMING``,
``CORRELATION_OUT``).

Runs
----

``top_corr_1`` (``signoff run --only slack,ir``) judged the top built at 61464c1 with the stock tree, whose
placement repair had stopped early (the flow's final setup -91.3 ps). ``top_corr_2`` (``--only
slack,clocks,ir,electrical``) judged the top of b3127a7: the clock trunk, the placement repair settings and the
timing ECO with threshold swaps. Both compared the database that the sign-off read.

``top_corr_1``, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Class
     - Ends
     - Worst, flow
     - Worst, sign-off
     - Mean difference
     - Largest difference
   * - SS setup
     - register to register
     - 15,311
     - -91.3
     - -84.5
     - -2.6
     - +43.0
   * - SS setup
     - port to register
     - 2,754
     - -70.1
     - -76.7
     - -3.1
     - +24.6
   * - FF hold
     - register to register
     - 15,621
     - 8.8
     - 10.2
     - +0.3
     - -19.3
   * - FF hold
     - port to register
     - 2,324
     - 9.3
     - 9.5
     - +1.6
     - -16.9

``top_corr_2``, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Class
     - Ends
     - Worst, flow
     - Worst, sign-off
     - Mean difference
     - Near ends
     - p99 of near ends
   * - SS setup
     - register to register
     - 15,340
     - 32.9
     - 29.2
     - -2.3
     - 1
     - 11.1
   * - SS setup
     - port to register
     - 2,727
     - 6.7
     - 7.4
     - -2.3
     - 199
     - 5.9
   * - SS setup
     - partition to register
     - 801
     - 147.6
     - 128.6
     - +11.6
     - 0
     -
   * - SS setup
     - register to partition
     - 1,192
     - 156.6
     - 165.7
     - -7.1
     - 0
     -
   * - FF hold
     - register to register
     - 15,472
     - 9.3
     - 9.5
     - +0.2
     - 12,449
     - 4.0
   * - FF hold
     - port to register
     - 2,476
     - 10.8
     - 2.2
     - +0.5
     - 1,536
     - 7.9
   * - FF hold
     - register to partition
     - 1,192
     - 11.2
     - 3.0
     - +8.8
     - 249
     - 18.9
   * - FF hold
     - partition to register
     - 800
     - 54.7
     - 55.2
     - -4.8
     - 0
     -

The sign-off passed slack in ``top_corr_2`` (42 of 42 items): setup +7.4 ps at SS on
``u_wt_dist/part[0]``, hold +2.2 ps at FF on ``u_wt_dist/north_data[113]``. The worst setup ends agree within
1 ps, and the means of every class within 12 ps. Single ends still differ by up to 38 ps, on ends with slack to
spare.

Margins
-------

The timing ECO stage mends setup ends up to 26 ps, more than twice the largest p99 optimism at SS (11.1 ps).
Hold is where the flow is optimistic: on port inputs by up to 7.9 ps and on the partitions' inputs by up to
18.9 ps (p99 of the near ends), while the flow's hold margin is 10 ps. The worst hold end at the sign-off,
``wt_data[113]`` to ``u_wt_dist/north_data[113]``, went through no ECO swap, and its +2.2 ps comes from the hold
repair of the flow. The hold margin of the top (+7.2 ps at FF in top_signoff_2) is therefore not kept.

A trial (``hold_20``, in a checkout of its own at 925ae64 with the top's hold margin at 20 ps and the ECO fix
of 9d926f2, not committed) gave the flow's final setup +2.3 ps at SS and hold +12.7 ps at FF, against +6.7 and
+9.3 ps, with 9,009 um2 of cells against 8,979 and 54 ECO swaps against 151. By the measured optimism that
would leave about +5 ps of hold on the port inputs at the sign-off, for about 4 ps of setup. It was not judged
by the sign-off. A second trial (``hold_allowance``, not committed) added the measured optimism to the hold uncertainty
in the flow's sessions alone: 8 ps more at the clock pins of the 2,764 registers that the input ports reach,
and 19 ps more at the partitions' clock pins. Hold repair after the tree and at global route then met the
raised margins (+1.1 and +1.0 ps with the allowances at FF), at 540 um2 more of cells, but detailed routing
took 13 ps of hold back (-12.6 ps with the allowances after routing), which no later stage mends, while setup
ended at +26.9 ps. Neither trial is in the flow. The hold repair after detailed routing that both pointed to
was in the top's ECO step from 0c16b28 to release 1.0.1 (run record Top: hold repair after routing): it padded
the ends of these two classes to the margin plus 8 ps and 19 ps, and the sign-off's hold at FF rose to +7.4 ps in
``top_hold_1`` with setup unchanged. Release 1.1 replaced it by a repair on the sign-off's parasitics with no
allowance (plan, Margins after routing). The
difference on the partitions' inputs was not traced to its wires (the sign-off's via resistances against the
flow's extraction rules were not compared net by net).

Extraction as the cause (layout of release 1.0.1)
-------------------------------------------------

The hold difference on the partitions' inputs was traced on the top of release 1.0.1 (``final.def`` 9775cc84),
against the sign-off at the release bars of the same layout in ``release_1_0_1_try1``. ``top_corr_3`` is the
script as before, with the flow's extraction. ``top_corr_4`` reads the sign-off's own parasitics of SS and FF
(``CORRELATION_SPEF``, ``read_spef -corner`` for each) in place of the flow's extraction, after the budgets are
read, with the flow's libraries, corners and constraints unchanged. Both ran by ``make top-run
SCRIPT=scripts/flow_correlation.tcl THREADS=4`` with ``SIGNOFF_TIMING`` and ``CORRELATION_OUT`` as before, in
about 15 s each. The script stops when a parasitics file is missing (seen with an empty folder: ``FLOW ERROR:
no sign-off parasitics``, exit 2) and when the pin of ``CORRELATION_PATH`` does not exist (``FLOW ERROR: no pin
u_part1/nothing``, exit 2).

Differences in ps, the flow's slack less the sign-off's, with the near ends' p99:

.. list-table::
   :header-rows: 1

   * - Corner
     - Class
     - Ends
     - ``top_corr_3``: worst, flow / sign-off
     - mean, max, p99
     - ``top_corr_4``: worst, flow / sign-off
     - mean, max, p99
   * - SS setup
     - register to register
     - 15,377
     - 29.8 / 38.1
     - -2.4, -45.4, -4.0
     - 37.4 / 38.1
     - -0.3, -17.0, -0.1
   * - SS setup
     - port to register
     - 2,708
     - 34.1 / 28.8
     - +0.5, +19.0, +16.8
     - 27.4 / 28.8
     - -1.4, -14.7, -1.2
   * - SS setup
     - partition to register
     - 801
     - 193.8 / 145.8
     - +22.3, +53.9, none near
     - 145.3 / 145.8
     - -0.3, -0.7, none near
   * - SS setup
     - register to partition
     - 1,192
     - 166.4 / 182.3
     - -23.5, -61.9, none near
     - 182.4 / 182.3
     - +0.1, +0.5, none near
   * - FF hold
     - register to register
     - 15,362
     - 8.6 / 8.6
     - +0.3, -28.4, +3.9
     - 8.6 / 8.6
     - -0.3, -15.9, +0.1
   * - FF hold
     - port to register
     - 2,604
     - 13.3 / 14.1
     - +3.5, -10.7, +5.7
     - 16.6 / 14.1
     - +2.3, -7.8, +2.6
   * - FF hold
     - register to partition
     - 1,192
     - 29.1 / 0.8
     - +20.6, +38.0, +33.7
     - 0.8 / 0.8
     - +0.0, +0.3, +0.2
   * - FF hold
     - partition to register
     - 800
     - 46.7 / 70.4
     - -15.4, -39.6, none near
     - 70.4 / 70.4
     - +0.1, +0.4, none near

With the sign-off's parasitics the flow's session gives the sign-off's slack on the partitions' inputs to
within 0.3 ps, and its worst hold end, ``u_row0/part_wt_data[75]`` to ``u_part1/wt_data[75]``, at +0.8 ps as
the sign-off does. The whole difference there is the extraction: with its own, the flow reads +29.5 ps. The
path (``CORRELATION_PATH``) shows where. The flow's extraction puts the capture clock at ``u_part1/core_clk``
at 377.9 ps and the launching register's clock at 438.5 ps, the sign-off's parasitics at 425.9 ps and 458.0
ps: the capture side runs through the top's clock trunk (``clock_trunk_root_1`` to ``clock_trunk_rows0_1``,
wires of 31 to 197 um a stage, about 700 um in all), where each stage is 2 to 9 ps slower on the sign-off's
parasitics, while the launching side runs mostly through short leaf wires of the tree. The loading of the
two corners in one session changes nothing here: a scratch session of the fast corner alone (not committed)
gave the same clock arrivals on either parasitics. The wire lengths were read from the database in another
scratch session.

The allowance of 19 ps for the partitions' inputs in the top's hold repair came from ``top_corr_2`` and lies
below the 33.7 ps p99 of this layout. A repair that reads the sign-off's parasitics by ``read_spef -corner``,
as ``top_corr_4`` does, needs no allowance for it. The layouts of release 1.0.1 stay as built, so this change
is not in the flow.

The open extractor (layout of release 1.1)
------------------------------------------

On the routed top of the release 1.1 outline (``final.def`` 018e291b, ``top_outline_so_4``), ``top_corr_5`` reads
the flow's own extraction as before and ``top_corr_6`` reads the parasitics that the top's repair now takes from
OpenROAD's extraction of the routed DEF (``flow/extract.tcl``, ``CORRELATION_SPEF`` with that file for SS and FF),
both against the sign-off's timing group on the same layout. The tables give the flow's slack less the sign-off's,
in ps, with the p99 of the ends within 50 ps of failing.

.. list-table::
   :header-rows: 1

   * - Corner
     - Class
     - Ends
     - ``top_corr_5``: worst, flow / sign-off
     - mean, max, p99
     - ``top_corr_6``: worst, flow / sign-off
     - mean, max, p99
   * - SS setup
     - register to register
     - 15,365
     - 26.4 / 44.4
     - -2.5, -38.2, -17.2
     - 44.4 / 44.4
     - -0.3, -16.9, +0.1
   * - SS setup
     - port to register
     - 2,723
     - 26.3 / 24.0
     - +7.4, +23.0, +20.7
     - 27.0 / 24.0
     - +3.7, -11.1, +4.1
   * - FF hold
     - register to register
     - 15,518
     - 8.3 / 11.4
     - +0.5, -30.4, +6.1
     - 11.4 / 11.4
     - -0.2, -15.1, +0.1
   * - FF hold
     - port to register
     - 2,449
     - 24.6 / 22.4
     - -0.1, -15.3, +7.1
     - 21.5 / 22.4
     - -1.0, -16.7, +1.4
   * - FF hold
     - register to partition
     - 1,192
     - 20.0 / 10.2
     - +5.4, +22.7, +20.1
     - 10.3 / 10.2
     - +0.0, +0.3, +0.2
   * - FF hold
     - partition to register
     - 801
     - 41.8 / 37.9
     - -0.4, -35.8, +8.8
     - 37.9 / 37.9
     - -0.0, +0.2, +0.1

With the open extractor's parasitics the thinnest hold ends agree with the sign-off within 0.2 ps on the
partitions' inputs and 1.4 ps (p99) on the port inputs. The port inputs' setup still reads 3.7 ps better on
average, because this script places the budgets' reference registers on the flow's own extraction before it
reads the other parasitics; the repair places them on the open extractor's parasitics, and its last report
(+25.3 ps) lies 1.3 ps above the sign-off's +24.0 ps.
