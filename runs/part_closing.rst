Partition: hold buffers, 56% and the first whole sign-off
=========================================================

After ``part_route_2`` the routed partition stood at 60.1% utilization against 55.9% after
placement. About 3,100 hold buffers and the clock tree made most of the difference. Runs
``part_close_1`` to ``part_close_4`` took the hold buffers down to 563, sized the floorplan
from the measured growth, and ``part_signoff_1`` ran the whole sign-off on the result
(commit 63daf21, ``make part-check part-place part-grt part-final part-gds part-abstract``,
then ``signoff run signoff/ptu_part.toml --out build/signoff_part_full --record``).

Where the hold buffers went
---------------------------

At the tree stage of 9f237db the hold repair put in 2,142 buffers, and global routing 944
more. Tracing each new buffer forward to the pin that it protects, in a trial of the same
stage that repairs only the ends that miss, gave 919 on memory inputs (at the pins or
ahead of the address and enable logic), 562 on scan inputs, 395 behind input ports and 70 on
other register inputs.

Three causes account for them:

* The flow used only plain buffers for hold, because the synthesis list of cells kept out
  (``*xp*``) also removes the kit's hold cells. HB4xp67 gives 34 ps at the fast corner on
  0.102 um2, BUFx2 13 ps on 0.073 um2.
* The repair also padded ends that already met its margin. At global routing, 103 ends
  that missed the 10 ps margin by 214 ps in all took 944 buffers.
* The chains were stitched by location before the tree existed. Their 5,518 flops fell
  into 2,647 runs of one leaf, and the registers' clocks lie up to 66 ps apart.

Memory P, for one, was clocked 44 ps after the staging register that writes it, so the
register's clock-to-output did not cover the memory's 50 ps hold time:

.. code-block:: text

   u_loader/staging[72]$_DFF_P_/CLK    145.7   (fast corner, before repair)
   u_p/u_ram/clk                       189.6
   library hold time                    50.0   slack -37.7 ps

Input ports
-----------

The minimum input delay of 0 counts from the register nearest the mean clock arrival, as
``at_mean_arrival`` chooses it after the tree. The flow's session reads the constraints
again after ``clock_tree_built`` is set, and ``write_sdc`` of that session shows the
reference pin on every input, as the sign-off's effective constraints do. The hold repair
therefore sees the same constraint as the sign-off. The reference pin sits at the mean
(312.3 against 312.5 ps at the slow corner, 168.5 against 168.4 ps at the fast corner).

What remains is the spread between the early and the late arrival of one clock, which no
common-path credit removes, because the launch side of a port path is the reference pin's
clock and not a register's:

.. code-block:: text

   reference pin, early:late, slow   287.7 : 337.0 ps
   reference pin, early:late, fast   155.9 : 181.1 ps
   wt_data[112] to beat_data[112], slow, no hold buffer   slack -37.6 ps

With the 8 ps hold uncertainty and the register's hold time this leaves every port register
about 20 ps short at both corners even when it is clocked exactly at the mean. The
sign-off of ``part_route_2`` shows the same: ``scan_in[1]`` to ``h0_word[7]`` met hold at
the fast corner by 17.3 ps with three hold buffers worth 49 ps. Port registers need hold
cells under the constraint as written, so the flow's fix is the cheaper cell and the end of
the padding, not fewer repaired ports. On the same routed layout the sign-off reads port
paths about 6 ps below the flow's own extraction (``ctl_start`` to ``start``: flow +5.7 ps,
sign-off -0.3 ps in ``part_close_2``), from a 3.7 ps later capture clock and a 2 ps faster
input buffer.

Changes
-------

* After the tree, every chain is reordered so that the flops of one leaf are consecutive,
  in the order in which the chain first meets them; its two ends stay. Runs of one leaf
  went from 3,210 to 523 in ``part_close_4``, and the shift-mode repair found no end under
  its margin at the tree or at global routing.
* Each memory's clock buffer is fed two levels above its leaf. In ``part_close_4`` the
  worst setup slack into a memory is 154 ps at the slow corner and the worst hold slack
  at a memory pin 19 ps at the fast one (flow's extraction). In trials of the tree stage,
  hold buffers at memory pins went from 919 to 19.
* Hold is repaired mode by mode: functional paths with ``scan_en`` held low, at 15 ps,
  then shift paths with it high, at 5 ps, each only where an end misses, with the kit's
  hold cells let in for that step alone. The functional margin is 15 ps, not 10 ps, because
  ``part_close_2`` failed sign-off hold by 0.3 ps with 10 ps.
* The floorplan takes its width from the measured growth instead of a buffer share that
  covered placement alone.

Floorplan
---------

The core height is set by the centre column: 84.0 + 46.8 + 42.0 um of memories and two
gaps of 4 um make 180.8 um, or 670 rows of 0.27 um (180.900 um). The width follows from
the area:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Source
   * - synthesized cells with scan flops
     - 3,851.9
     - floorplan log
   * - growth, 7.2% of these
     - 277.3
     - ``part_close_3`` and ``part_close_4``: placement 160 to 163, tree 68 to 71,
       hold 39 to 42, setup repair about 5
   * - taps, four end caps on each of 670 rows
     - 78.1
     - 2,706 taps (78.9 um2) in the routed runs
   * - spares, 3% of the total
     - 130.1
     - 66 clusters of 1.983 um2 (130.9 um2)
   * - total
     - 4,337.5
     - 4,338.1 in ``part_close_4``

The routed layout is aimed at 56.6%, the specification's 56% and a reserve of 0.6%. The
back end adds 1.5% after placement, and the target check of the placed design accepts
55.0% to 57.0%, so the routed layout cannot be aimed lower without the placed design
falling outside it. 4,337.5 / 0.566 = 7,663 um2 free, plus 11,387.5 um2 of memories, over
180.9 um gives 105.31 um, rounded down to whole sites of 0.054 um: 105.300 um.

Proposed outline for the plan's Floorplan section: core 105.300 by 180.900 um at
(0.54, 0.54), die 106.380 by 181.980 um, which holds the routed partition at 56.6% and the
placed one at 55.1%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction unless marked)
     - ``part_route_2``
     - ``part_close_1``
     - ``part_close_2``
     - ``part_close_3``
     - ``part_close_4``
   * - core width (um)
     - 104.652
     - 104.652
     - 105.192
     - 105.192
     - 105.300
   * - functional hold margin (ps)
     - 10
     - 10
     - 10
     - 15
     - 15
   * - hold buffers
     - about 3,100
     - 289
     - 372
     - 609
     - 563
   * - tree buffers
     - 265
     - 265
     - 427
     - 427
     - 438
   * - cell area with taps (um2)
     - 4,531.6
     - 4,303.9
     - 4,324.1
     - 4,340.3
     - 4,338.1
   * - utilization, placed / routed
     - 55.9% / 60.1%
     - 55.9% / 57.1%
     - 55.3% / 56.6%
     - 55.3% / 56.8%
     - 55.1% / 56.6%
   * - setup / hold slack, sign-off (ps)
     - +41.5 / +9.7
     - not run
     - +71.9 / -0.3
     - +52.8 / +11.1
     - +53.0 / +9.2
   * - global route overflow, router markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 1, 0
     - 0, 0
   * - spares, share of routed cells
     - 2.84%
     - 2.99%
     - 3.03%
     - 3.02%
     - 3.02%

The tree builder made 265 buffers on the first core and 427 on the wider one with the same
settings. Trials with other clustering and slew settings gave 339 to 448 buffers and cell
areas within about 20 um2 of each other, so the defaults stay, and the reserve covers that
spread.

Whole sign-off
--------------

``part_signoff_1`` is the build of 63daf21, whose final DEF is the same file as that of
``part_close_4``. It took 31 minutes on this machine and ended:

.. code-block:: text

   ERROR equiv        5 of 6 items passed
         error registers: 29 of 5496 registers' next states are undecided: spare_13_f0, ...
   FAIL  gatesim      8 of 22 items passed
         fail synth/test=regs: BENCH FAIL cycle 303: after reset: STATUS reads 00000001, ...
   figures: ... cell_area_um2=4259.2 ... power_mw=66.087 period_ns=1
            setup_slack_ns=0.052975 hold_slack_ns=0.009249
   SIGNOFF FAIL ptu_part (not signed off): 25 passed; failed: gatesim, equiv

The other 25 groups passed, among them slack (setup +53.0 ps at SS, hold +9.2 ps at FF on
``ctl_first``), clocks (port skew 14.2 ps at SS, clock slew 29.8 ps at TT), electrical,
routing, LVS, IR drop (0.52% on VDD, 0.50% on VSS) and DRC. The DRC deck ran on 42 of the
209 windows of 10 um, and 15,651 markers in the 11 rules that stock blocks break too were
not judged. ``runs/signoff.csv`` holds the figures of this run.

Both misses stand in ``signoff/pending``:

* equiv: the 29 undecided registers are all spare flops that the spare step hung on leaves
  behind clock gates. None of the 94 spare flops on free-running leaves is undecided. A flop
  behind a closed gate keeps its own state, so its next state does not follow from the
  inputs. The layout of ``part_route_2`` gave 32 such registers, so the change of order did
  not cause them. The project's equivalence job proved the routed netlist equal to the RTL
  (``part_close_4``, 19 s). The spare step should take free-running leaves only.
* gatesim: seven bench runs fail on both the synthesized and the routed netlist, started
  from random register states, and the four reset runs pass. The RTL bench fails in the
  same way from the same state (``+verilator+rand+reset+2``, seed 1): STATUS reads 1 after
  reset at cycle 303, and the first output beat at cycle 38,286 has the same wrong value.
  Some state therefore survives the reset that these runs apply, in the RTL or in the
  bench. The layout is not the cause.

Not checked
-----------

The top has not been built on the new views, whose outline grows from 105.732 to
106.380 um. DRC ran on sampled windows only. The scan shift check passed on the reordered
chains of ``part_close_4`` (four chains of 1,380 flops), but the project's own checks were
not run on ``part_signoff_1``. Their IR-drop sum reads ``build/signoff/ptu_part``, which
this run did not write. Paths through the memories rest on their typical-only views.
