Fanout limit
============

Neither the kit's Liberty nor the constraints limited fanout until now, so the sign-off's electrical check had
no fanout bar to judge. The constraints of both levels and both modes now set ``set_max_fanout 64``, and each
sign-off configuration sets ``max_fanout = 64`` under ``[timing]``, so that the sign-off holds the constraints to
that limit and every net to it. Synthesis, the placement's repair and the clock tree read the same constraints.

Choice of the limit
-------------------

The smallest drivers of the kit are tabled for loads up to 46.08 fF. A logic input takes 0.45 to 0.58 fF (for
example ``OA332x1`` 0.44 to 0.55 fF, ``BUFx2`` 0.51 fF, a scan flop's data input 0.51 fF) and the scan flop's
enable 1.02 fF. Sixty-four logic inputs take about 32 fF of the range and leave the rest to the wire. The
design's high-fanout nets (the weight words and token bytes to the lanes, the reset and the scan enable) are
built as buffer trees by synthesis and repair, and their widest net in the release 1.0 layouts had 52 loads in
the partition and 64 at the top.

A limit of 32 was tried first (``fan_32``). Synthesis buffered for it and the partition's floorplan, which sizes
the core from the synthesized area, grew by one site column, to a die of 106.434 by 181.980 um (19,369 um2)
against the outline bar of 19,360 um2. The placed partition fell to 54.96% against the placement check's band
of 55.0% to 57.0%, and the clock tree stage stopped with 23 scan chain heads for 4 scan ports, because synthesis
had put inverter pairs between some scan flops and the scan inputs after them, which the chain trace of that
stage does not follow. A limit of 32 therefore does not fit the frozen outline with the frozen scripts, and 64
was taken.

Runs
----

``fan_32`` and ``fan_64`` built both levels of both steppings from a clean clone of 8d4c5bc with the limit
applied (``make all``, four threads, 12 minutes each). The electrical check on the release 1.0 partition, with
the limit of 32 in the constraints, gave::

   fail fanout/func/SS: 60 pins over; worst rebuffer1724/Y 52 (at most 32), rebuffer1730/Y 52 (at most 32)

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0, no limit
     - ``fan_32`` (flow only)
     - ``fan_64``
   * - partition, synthesized cells
     - 22,782
     - 22,854
     - 22,788
   * - partition die
     - 106.380 x 181.980 um
     - 106.434 x 181.980 um
     - 106.380 x 181.980 um
   * - partition placed utilization
     - 55.02%
     - 54.96% (miss)
     - 55.17%
   * - partition, widest net
     - 52 loads
     - not measured
     - 57 loads
   * - partition routed, setup slow and hold fast (flow)
     - +38.3 ps, +13.2 ps
     - +40.1 ps, +10.4 ps (the chain trace taken through inverter pairs in that clone only)
     - +41.1 ps, +11.9 ps
   * - partition routed utilization
     - 56.4%
     - 56.5%
     - 56.5%
   * - top, synthesized cells
     - 39,339
     - not read
     - 39,676
   * - top, widest net
     - 64 loads
     - not measured
     - 62 loads
   * - top routed, setup slow and hold fast (flow)
     - +6.7 ps, +9.4 ps
     - +31.2 ps, +8.6 ps
     - +22.5 ps, +11.2 ps
   * - top standard-cell area
     - 8,984.2 um2
     - 9,145.1 um2
     - 9,486.3 um2
   * - spare cells that B takes, partition and top
     - 6 and 18
     - not read
     - 6 and 16

The sign-off's electrical check passed on both ``fan_64`` levels, 19 of 19 items each (``signoff run
signoff/LEVEL.toml --only electrical``, 142 s for the partition and 1,098 s for the top), and the flow's own
electrical reports of both routed levels list no violation. Every layout differs from release 1.0, since synthesis already takes the limit, so the release run
of 1.0.1 is the sign-off of the new layouts.

The top of ``fan_64`` kept 2.88% of its cell area as spares, against the bar of 3%, because its cells grew 27%
after placement where the spare step planned for 22%. The spare step now plans for 30%, and the top's hold
repair after routing runs a second pass (run record Top: hold repair after routing). The layouts of release
1.0.1 come from that flow: top setup +29.8 ps slow and hold +8.6 ps fast by the flow, 8,881.7 um2 of cells, spares
3.28% of the top's cell area and 3.02% of the partition's, with 6 and 16 spare cells taken by B (own checks of
``release_1_0_1``). Their ``final.def`` digests are ``ptu_part`` eabc6bf9, ``ptu_part_b`` 3a523377, ``ptu_top``
9775cc84 and ``ptu_top_b`` 05ee9386, against fd1fa7f9, cce0b27d, 86d8029f and 336f5158 in release 1.0; two
builds from empty folders gave the same digests.
