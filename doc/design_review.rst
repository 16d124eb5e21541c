Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each finding below has a
failing case that could be shown, the fix that went into the plan or the specification, and the test or run that
must show the fix. Rows 1 to 11 come from the first review of the plan, rows 12 to 15 from a second reading of
the plan and the requirements, rows 16 to 18 from the closure of the routed levels, rows 19 to 21 from the B stepping, and rows 25 to 28 from a review of the outline of release 1.1 against the plan. The status column says what has been run so far.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 28 18 8

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - 1
     - serious
     - A slot that started with four of its eight residual beats would reach the residual adder with nothing to
       add once pair_in_valid paused for 140 cycles, and every later residual of the layer would be shifted.
     - A slot starts only when all eight residual beats of its down token are held. Residual and output beats
       share one eight-entry store and each entry becomes its output beat in place.
     - bench run ``gaps`` (random gaps on pair_in_valid and pair_out_ready, checked beat by beat)
     - passes (bench at ca3d150)
   * - 2
     - serious
     - Whole-tile passes deadlock the first tile, because token 0's statistics wait for normalization beats
       that come 248 beats later, and a residual-first order blocked a four-beat queue.
     - The token-interleaved order, with the residual beats before or after each token's statistics and
       normalization beats, is an obligation on the buffer. A misordered beat is taken as the expected one and
       sets ORDER_ERR, so the sequence cannot hang.
     - bench runs ``workload`` and ``rfirst`` (both orders), ``misorder`` (error flag, no hang)
     - passes (bench at ca3d150)
   * - 3
     - serious
     - With a purely synchronous reset path, the logic sees a falling reset three edges late, so a register write
       acknowledged in that window is lost and pair_out_valid can stay high with the reset pin low.
     - The synchronizer asserts at once and gates every ready, valid and acknowledge output, stays out of the
       scan chains, and has its release timed by recovery and removal checks.
     - bench runs ``resets_core``, ``resets_cfg`` and ``resets_both`` (random start, mid-transfer, access
       offered from the release)
     - passes (bench at ca3d150)
   * - 4
     - serious
     - Half-to-even rounding needs the product bits below the round bit, which have no load in the A stepping,
       so synthesis would remove them with the adder bits behind them.
     - The requantizer's 40-bit product register is kept whole through synthesis, with a written reason.
     - trial ECO of the rounding change on the first routed partition
     - passes: the trial ECO rounds half to even from the kept bits with 6 spare gates, base layers unchanged
       (runs eco_trial_1 and eco_trial_4)
   * - 5
     - serious
     - The sticky term of the B-stepping rounding is an OR tree of up to 16 bits built from spare gates, about
       200 to 290 ps at the slow corner, which a 150 ps reserve cannot hold.
     - The rounding stage keeps at least 300 ps of setup slack in the A stepping, the shift leaves 16 bits below
       the round bit, and x1 NAND2, NOR2, NAND4 and NOR4 spares sit beside the product register.
     - slack of the rounding stage in every placed and routed run, and the trial ECO
     - passes: 431.8 ps before and 420.5 ps after the trial ECO, whose sticky tree takes 155 ps (eco_trial_1)
   * - 6
     - serious
     - The partition's central column of macros is 172.8 um tall, which left 2.2 um of a 175 um outline for
       four halos.
     - Partition about 106 by 182 um with 2 um halos round every macro, die about 250 by 780 um.
     - floorplan check script in CI
     - passes (target check in CI, run part_place_1 and later)
   * - 7
     - moderate
     - A reset of cfg_clk alone in mid-layer returned the tile count and scales to their reset values under a
       running layer.
     - The core works only from its own captured copies, so a register reset alone leaves a running layer intact
       and a core reset alone needs a new commit.
     - bench runs ``resets_cfg`` and ``resets_core`` (each reset alone in mid-layer)
     - passes (bench at ca3d150)
   * - 8
     - moderate
     - The latency count ended at an output register and left out the output queue, which gave exactly 12 cycles.
     - The beat is assembled in its store entry and the head entry drives pair_out, 11 cycles.
     - latency test from a partition's port register to pair_out_valid
     - passes, 11 cycles (latency test at 7ed7c11)
   * - 9
     - moderate
     - The 64x256 parameter memory has no write mask, so writing it as 128-bit halves corrupts every word.
     - A 128-bit staging register keeps the even beat and the word is written once per pair of beats.
     - bench run ``workload`` (every P word is used by the computation and checked through the outputs)
     - passes (bench at ca3d150)
   * - 10
     - moderate
     - The top's datapaths as planned come to about 26,000 cells against an estimate of 16,000.
     - The shared residual and output store saves about 2,500 cells, and the top's size is taken from its first
       synthesis with its function kept.
     - cell count of the first top synthesis in the run records
     - recorded: 38,866 cells of the top's own (first top synthesis)
   * - 11
     - moderate
     - From the north register to the farthest partition weight pin is about 850 um, about 580 ps at the slow
       corner, over the 550 ps budget.
     - The weight trunk is registered again at each row.
     - placed timing of the top
     - met at placement, +34.8 ps (top_place_6); the whole sign-off top_signoff_1 misses 23 of the weight
       trunk's input ends by up to 3.8 ps at SS, mended by the timing ECO stage (runs top_route_3 and
       top_signoff_2)
   * - 12
     - serious
     - Nothing tied the weight load to the first slot. A buffer and a DMA that start together would let slot 0
       begin with only part of partition 0 loaded, and a load that ended early would leave wt_ready high, so the
       next layer's weights could overwrite the ones just loaded.
     - The first slot starts only when all 13,312 beats are written (LOADED). wt_ready stays low from the last
       beat until a later layer is applied without REUSE. A core reset clears LOADED.
     - bench run ``interlock`` (weights and input started together, and a DMA that keeps sending after a load)
     - passes (bench at ca3d150)
   * - 13
     - serious
     - A commit issued with 20 tokens of a layer left changed the scales and tile count under the running layer,
       and a commit issued after it could miss the first token of the next layer, which the buffer had already
       sent and the unit had normalized with the old values.
     - The core captures a commit and holds it until the running layer's last output beat has left, then applies
       all values together. Input beats are refused between layers.
     - bench run ``regs`` (commit during a layer with 20 tokens left, the next layer checked against the model)
     - passes (bench at ca3d150)
   * - 14
     - serious
     - An asynchronously asserted synchronizer output fed the synchronous resets directly, so a reset falling
       just before the cfg_clk edge that raises the commit request could clear the scales while the request still
       rose, and the core would capture zeros. No timing check covers that assertion.
     - The synchronizer's output gates only the handshake outputs. Two plain flops resynchronize it, so both
       edges reach the logic on a clock edge, and the staged values are reset one cfg_clk cycle after the request
       logic.
     - bench run ``resets_sweep`` (core reset in each cycle of a commit handshake), ``resets_cfg``, and the
       crossing check of the sign-off
     - passes (bench at ca3d150); crossings pass on the placed top
   * - 15
     - serious
     - The top's IR-drop check loads its M7 straps only with the top's own cells, although they feed eight
       partitions whose SRAMs alone take 31 mW each, so both levels could pass while the total drop exceeded 3%.
     - The top's drop analysis loads each partition instance with the power of the partition's own sign-off run
       (its workload, SRAMs included), which the sign-off applies to a hardened block unless told otherwise. The
       M7 straps and their joins to the partitions' M6 pins are sized for that load.
     - IR drop of the top with the partitions' power, in the top's sign-off run
     - run: each partition counts with its own run's 65.96 mW; the top reads 1.17% (VDD) and 1.38% (VSS)
       against its 1.0% share in top_signoff_1, at the middle of the west partitions (open)
   * - 16
     - serious
     - The flow took the port budgets' reference register in a session that had read the constraints before any
       wires, so the mean clock arrival came out 370 ps early and the reference lay far from the routed mean.
       Hold repair then padded the weight inputs with delay cells that the sign-off's reference did not need,
       and top_signoff_1 missed setup by 3.8 ps on wt_data to u_wt_dist/north_data; in top_route_4 the
       reference moved to a spare flop 100 ps before the mean and setup and hold broke by 43 and 38.7 ps.
     - Every back-end stage reads the constraints with the clocks alone and reads the budgets again on its own
       wires (placement estimate, global routes or extraction), so that the reference is picked as the sign-off
       picks it on its extraction. Each stage reports the reference's offset from the mean.
     - stage summaries of the rebuilt levels (offset within 0.6 ps at both corners after the tree and within
       0.2 ps after routing), and the top's slack in the flow against the sign-off's on one routed top
     - passes for setup (+7.4 ps at SS in top_signoff_3, within 1 ps of the flow); the flow still reads hold
       up to 7.9 ps better on the weight inputs (runs/flow_correlation.rst)
   * - 17
     - serious
     - The stock tree builder clocked the registers on paths across the partition ports from 1,329.3 to
       1,440.0 ps, 67.0 ps from their mean against the 50 ps window, and the weight stream's input registers
       about 130 ps before the mean. The eight partitions are one master, so the spread comes from the top.
     - The partitions' clock pins are driven by a trunk of matched buffer runs from the floorplan, and the top's
       registers are balanced against the partitions' internal insertion delay from their views.
     - flat timing of the whole unit (port-register window in every mode at both corners) and the sign-off's
       clocks check at both levels
     - passes: 38.6 ps from the mean at func slow, all four sessions met (own_checks_5); clocks pass in
       part_signoff_4 and top_signoff_3
   * - 18
     - serious
     - The top's M7 straps at a 10.8 um pitch passed 2.5 um from the middles of the west partitions, where the
       sign-off draws each partition's 94 mA, and the top read 1.17% on VDD and 1.38% on VSS against its 1.0%
       share in top_signoff_1, while the east partitions under a strap pair read 2.1 mV.
     - The grid stage derives the M7 pitch (10.577 um) and offset from the two columns' middles, so that a VDD
       and VSS pair crosses every partition's middle, and fails if one does not.
     - IR drop of the top in its whole sign-off run, and the IR sum of both levels
     - passes: 0.73% in top_signoff_3, 1.31% with the partition's 0.59%
   * - 19
     - serious
     - The half-to-even rounding must fit the partition's spare cells and keep the rounding stage's setup
       reserve on the routed A partition, with no base layer changed, or the B stepping needs new masks.
     - The rounding change is a make stage on A's routed partition that rewires spare gates beside the product
       register and reroutes only the changed nets.
     - ``make part-b`` with the spare count and the base-layer XOR of the own checks
     - passes: 6 spare gates, the rounding stage at 415.2 ps of setup (442.5 ps before), 17 base layers
       without a difference (own_checks_5)
   * - 20
     - serious
     - The saturation flag needs flops on cfg_clk's side of the register block and a clear that the
       specification states, within 30 spare gates of the routed A top and without a base layer changed.
     - The flag change is a make stage on A's routed top, on the partitions' B views, built from spare gates and
       three spare flops near the register block.
     - ``make top-b`` with the spare count and the base-layer XOR of the own checks
     - passes: 15 spare gates and 3 spare flops, 386.4 ps of setup and 21.8 ps of hold on the changed paths,
       17 base layers without a difference (own_checks_5)
   * - 21
     - moderate
     - A flag that only a core reset clears cannot tell software which layer saturated, and one cleared on a
       read or write of STATUS needs a second crossing into core_clk.
     - STATUS bit 5 sets on the edge that writes a saturated channel into its output beat, and clears when a
       commit is applied or on a core reset. A cfg_clk reset alone, reads and writes of STATUS leave it as it
       is (interface specification, section B stepping).
     - B bench run ``stepping`` against the model's B stepping
     - passes on the patched RTL, fails on A's RTL (runs/b_function.rst)
   * - 22
     - moderate
     - The flow reads hold better than the sign-off on ends that input ports reach (up to 7.9 ps) and on the
       partitions' inputs (up to 18.9 ps), and the timing ECO's threshold swaps took the top's hold at FF from
       +7.2 to +2.2 ps on the weight inputs, whose registers sit on late leaves.
     - A hold repair after routing in the top's ECO step, which reads parasitics extracted as the sign-off
       extracts them and pads every end to the 10 ps margin at both corners with no allowance, by slower cells
       in place and then one buffer or delay cell, while every path through a cell keeps 10 ps of setup (row 26).
     - sign-off timing of the top, both modes, all corners
     - passes: hold +10.2 ps at FF and setup +24.0 ps at SS (``release_1_1``); the repair of release 1.0.1, with
       allowances in place of the sign-off's parasitics, had given +7.4 ps and +7.4 ps in top_hold_1 (run record
       Top: hold repair after routing)
   * - 23
     - serious
     - At a release the sign-off counts the top-level testbench alone and leaves nothing open, so the
       partition's ``ctl_first``, which only the partition's own testbench catches, and every mutant that the
       sign-off leaves undecided must be answered there.
     - Each survivor of the four levels gets a run of the top-level testbench that catches it or a proof,
       seen to fail on a bad copy, that it cannot change a port of the top in functional operation: the B
       case ``clamps`` in ``stepping`` for the B requantizer's clamp constant, and proofs for ``up_read_0``,
       ``ctl_first`` and the top's mutants 30, 96 and 102.
     - sign-off mutant check of each level at the release bars, and the proofs in CI
     - passes: the clamp mutant caught (clamps_mut_b, and 30 of 30 in the B partition's sign-off at the
       release bars in release_1_0_1); each level's survivors there are the proved ones, and the five proofs
       pass in CI (run record Mutant survivors, section Survivors at the release bars); the same survivors and
       the same catch in ``release_1_1``
   * - 24
     - moderate
     - Neither Liberty nor the constraints limited fanout, so the sign-off's fanout check judged nothing.
     - Both levels and both modes set a maximum fanout of 64 in the constraints, and each sign-off
       configuration sets ``max_fanout``, from the kit's smallest drivers' table range (run record Fanout limit).
     - sign-off electrical check of every level
     - passes at every level (19 of 19 items each) in ``release_1_0_1``
   * - 25
     - serious
     - Spreading the 520 pair pins from a span of 120 um to 240 um would move the outermost pins by about 60 um
       against a buffer that abuts the west edge.
     - The pair pins keep their places of release 1.0.1, which the floorplan reads from a list, and the pair port
       registers and the residual and output store stay beside them.
     - the target check of the pins' places against release 1.0.1, and flat timing of the pair ports
     - passes: 520 pair pins at their places (``top_outline_3``, seen to fail on one pin moved by 0.96 um), and
       flat timing met in 4 of 4 sessions with the port registers within 21.5 ps of their mean (own checks on
       ``record_1_1``)
   * - 26
     - serious
     - Removing the hold repair's allowances with no margin in their place stops the repair at about 0 ps on the
       sign-off's parasitics, and the repair's own routing moves it a few ps either way.
     - The 10 ps hold margin stays, at both corners, every path through a hold cell keeps 10 ps of setup (the
       setup floor), and each pass is extracted again after its routing, with a last extraction that times the
       result.
     - sign-off hold at FF of both tops in the release run, and the flow's reading of the thinnest ends against
       the sign-off's
     - passes at the release bars: hold +10.2 ps at FF at both tops (``release_1_1``, as in ``record_1_1``), the
       flow within 0.1 ps (``top_outline_so_4``) and within 0.2 ps on the partitions' inputs (``top_corr_6``)
   * - 27
     - moderate
     - A strip of 30 um and a channel of 10 um are not whole sites, so the partitions' origin falls off the site
       grid or the channel grows to 10.04 um.
     - Widths in sites. The partition columns must also start on the 0.048 um track pitch, which meets the site
       grid every 8 sites, so the widths are 558, 182 and 38 sites (30.132, 9.828 and 2.052 um) in a core of
       4,718 sites.
     - the first trial's floorplan report and the channels check
     - passes: core 254.772 by 778.140 um, columns at 30.672 and 146.880 um, channels of 10 um at most
       (``top_outline_1``)
   * - 28
     - moderate
     - Counting every partition's raw bus gives 900 wires through the strip, where the row sums make it about 460.
     - The row channels sum their partitions, and the long vertical buses are left to M5 and M7 with M3 for
       local routing.
     - the first global routes' overflow and congestion map
     - passes: the first route overflowed at the central channel's mouth, where the adder tree had spread, and
       with the channel kept free the strip routed with no overflow (``top_outline_2``, ``top_outline_3``;
       M3 at 21.9% and M5 at 19.8% of their tracks). The buses' layers were left to the global router and not
       measured layer by layer.
