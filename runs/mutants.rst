Mutant survivors after the RTL freeze
=====================================

The sign-off's mutant check at the RTL freeze left four survivors at the top and two in the partition. The
top's were read from the mutant list of ``signoff run signoff/ptu_top.toml --only mutants -j 2 --out
/var/cache/ptu/mut_top`` (``mut_top``, 1,311 s), the partition's from the run after the change. Two are now
caught by tests, among them the partition's ``ctl_first``, which the partition's sign-off now catches through
the partition's own testbench. Three are proved unable to change a port, one of them under a rule of the
layer control that is argued but not proved, and one stays open. The RTL is unchanged.

Survivors and outcome
---------------------

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant as listed
     - Outcome
   * - top, 30
     - ``rtl/top/ptu_out_arith.v:13``: ``scale_special`` stuck at 0 as the condition of
       ``scale_special ? 8'hFE : out_scale[30:23]``, in the logic of channel 0's ``scale_exponent``
     - proved equivalent at the ports of ``ptu_out_arith``, and the proof fails on a copy with a wrong
       override exponent
   * - top, 96
     - ``rtl/top/ptu_psum_tree.v:59``: ``!rst_n`` stuck at 0 in ``!rst_n || layer_start``, in the logic of
       ``u_psum_tree.drain``
     - proved at the result outputs of ``ptu_psum_tree`` in two steps, and the output store's use of them
       argued
   * - top, 102
     - ``rtl/top/ptu_norm.v:116``: ``(active & active_norm) | x_norm`` stuck at 0, in the logic of
       ``u_norm.norm_busy``
     - proved at ``ptu_norm`` with the input sequencer, under a rule of the layer control that is argued
       but not proved
   * - top, 108
     - ``rtl/part/ptu_hidden_writer.v:55``: the condition ``hidden_valid && count[2:0] == 3'd7`` inverted,
       in the logic of ``u_part7.u_writer.write_address``
     - caught by ``+test=rfirst``
   * - partition, 94
     - ``rtl/part/ptu_slot_control.v:119``: ``u_control.up_read_0`` stuck at 1
     - open, the memories' half proved
   * - partition, 109
     - ``rtl/part/ptu_part.v:38``: ``first`` stuck at 0
     - caught by the partition's testbench, which the partition's sign-off runs as an extra bench

Hidden write address (top, 108)
-------------------------------

A finished hidden word waits one cycle when a read of the down phase takes the memory, and the mutant then
writes it at the address of the next word of its round. That happens only in the last round of an up phase,
which ends inside the next slot, and only when the next slot starts a few cycles late, at an offset that
puts a pending word on a read cycle. The long gaps of ``gaps`` presumably move the slot starts by more than
that or not at all, which was not probed. ``rfirst`` now offers the last beat of slot k from 32 to 63 no earlier than
768 + k - 32 cycles after the edge that took the last beat of the slot before, so those slots start 0 to 31
cycles later than back to back, and the run goes on to the end of the layer, because the up phases of
these slots give the last tile's outputs. On the sign-off's mutated build the run fails at token 53, beat 0
of the last tile, and passes without the mutant. The run grows from 62,662 to 87,262 cycles.

``ctl_first`` (partition, 109)
------------------------------

The token index only addresses the hidden memories, so an offset that stays the same over a layer changes
nothing, and every layer that the top starts runs a multiple of 32 slots and begins with ``ctl_first``. The
partition's own testbench now follows each layer with down slots that read the last tile again, p + 2 of
them in partition p, then a down slot with ``ctl_first`` and one more. The slot with ``ctl_first`` must give
the partial sums of the last tile's token 0. With the registered ``ctl_first`` tied low in a copy of the
RTL, every case failed from that slot on (2,048 mismatches in ``tiny``, 2,047 in ``layer_sfirst``), and
every case passed on the frozen RTL.

The testbench now drives the partition through its ports alone, so it no longer counts the hidden writes held
back by a read of the down phase (``u_writer.pending`` with ``hidden_read``). That count was 4 in each of
``tiny``, ``layer_sfirst``, ``layer_mixed`` and ``corners`` on the frozen RTL with the earlier testbench, and
the stimulus that gives it is unchanged. The clock takes its period from ``+period_ns``, a failure prints a
``BENCH FAIL`` line, a run that passes ends with ``BENCH PASS``, and a watchdog stops a run at 2,000,000
cycles. ``signoff/ptu_part.toml`` lists the testbench as an extra bench with one run,
``+case=tests/cases/layer_sfirst``, which makes twelve runs with the eleven of the top-level testbench. The
run simulates 662,194 cycles and took 1.25 s in the mutant check's run without a mutant. ``tests/part/run.sh``
still runs every case. The five cases with partial sums pass on the frozen RTL, each run by itself from a
build with the options of that script.

``signoff run signoff/ptu_part.toml --only bench,coverage,mutants -j 2 --out /var/cache/ptu/mut2_part``
(``mut2_part``) then caught the mutant in that run. The run was repeated as ``mut2_part_final`` after the
failure message for a case without tiles moved into ``$fatal``, with the same outcome::

   109,control,caught,ptu_part_tb.case=layer_sfirst,rtl/part/ptu_part.v:38: first stuck at 0

   partition 7: 2400 psum beats, 255 mismatches
   BENCH FAIL: tests/cases/layer_sfirst, 2047 mismatches in 18304 psum beats

Note that the sign-off counts an extra bench for coverage and mutants but not at a release, where the
partition's figures are those of the top-level testbench alone (90% of control mutants).

Proofs
------

``tests/mutants/prove.sh`` runs the proofs below with Yosys and ABC and exits non-zero when a proof is
missing. For the output stage, the drain state and the normalizer it also runs a copy or a check that must
fail, and exits non-zero when that one passes. ``tests/mutants/prove.sh /tmp/mut2_prove/final2`` took 212 s
and printed::

   output stage: Induction step proven: SUCCESS!
   output stage, bad copy: SAT temporal induction proof finished - model found for base case: FAIL!
   normalizer busy term: Property proved.  Time =    11.70 sec
   sequence start reached: Output 0 of miter "norm_start/norm_order" was asserted in frame 137.  Time =     4.77 sec
   partial sums after a core reset: Property proved.  Time =    16.30 sec
   slot schedule, bad copy: Output 0 of miter "drain_source_bad/drain_source" was asserted in frame 339.  Time =    66.05 sec
   drain state: Property proved.  Time =     0.13 sec
   drain state without the rule: Output 0 of miter "drain_tree_free/drain_tree" was asserted in frame 10.  Time =     0.03 sec
   memory read cone: Networks are equivalent.  Time =    11.10 sec

The equivalence checker of the flow
(``tools/README.rst``) was tried first on the output stage, at the top with the partitions as boxes and at
``ptu_out_arith`` alone: it proved the mutant's synthesized netlist equal to the mutant's RTL, but against
the frozen RTL it ended without an answer after 488 s and 250 s, because the mutant's ``exponent_1``
register holds 255 where the frozen one holds 254, and it found no relation between them.

Output stage. ``ptu_out_arith`` has no reset and no enable, so its outputs depend only on its last four
cycles of inputs. From a start of zeros a temporal induction of the mutated module against the frozen one
succeeds at length 4::

   Base case for induction length 4 proven.
   Induction step proven: SUCCESS!

An infinite scale then enters with exponent 255 and a significand of all ones, which overflows for every
partial sum other than zero, and the overflow gives 0x7F7FFFFF, the value that the correct scale of
exponent 254 gives for a sum of magnitude 1 or more. The same check with the significand's substitution
stuck off in its place, which changes only the rounding, had not found the difference by the end of its
900 s limit, nor had a bounded check of six cycles from zeros after 420 s. A copy in which an infinite scale
takes exponent 253 (``8'hFD``) instead of 254, in all four channels, gives a counterexample in 24 s::

   Base case for induction length 4 proven.
   Induction step failed. Incrementing induction length.
   [base case 5] Solving problem with 960057 variables and 2603596 clauses..
   SAT temporal induction proof finished - model found for base case: FAIL!

The counterexample applies OUT_SCALE = 0x7F800000 in step 1. In step 5 the frozen module gives 0xFF7E in
channel 3 and a saturated 0xFF7F in channel 2, where the copy gives 0xFEFC and 0xFF40. The script makes this
copy after the proof and fails unless the counterexample appears. The sign-off's own check still lists the
mutant as a survivor.

Memory read enable (partition, 94). ``up_read_0`` drives the chip enable of ``u_g0`` and ``u_v0`` and the
capture of their output registers ``g0_word`` and ``v0_word``, so the mutant reads both memories and loads
both registers in every cycle. The proof covers the memories only, and was written before the mutant list
of the partition was read, from the survivor's description. ``tests/mutants/memory_read_cone.v`` holds the
cone of one memory: the capture register, the memory wrapper with the kit's model, and the output register,
whose clock gate is an enable with ``scan_en`` low. With ``READ_ALWAYS`` set the memory reads in every cycle.
The miter of the two, from a start of zeros, has 66,049 registers::

   Latch-corr (I=  3):   Latches =     0. Nodes =      0. Time =    12.59 sec
   Networks are equivalent.  Time =    13.37 sec

With the capture register loading on a write as well, the same check fails in frame 3. What stays unproved
is the extra loads of ``g0_word`` and ``v0_word``. They reach the lanes' weight registers between rounds and
in rounds of the other bank, where the accumulators sum values that no capture takes, and every round
restarts its sum at its first element with a weight read in that round. A proof of that needs the lanes
and the slot control together with both memories, and none was run, so the mutant stays a survivor.

No such proof was attempted. The capture registers ``g0_word`` and ``v0_word`` and the lanes'
``hold`` registers are clocked through clock gates, which the single-clock models of ``prove.sh`` cannot take
as they stand. A proof needs either a copy of the partition with its clock gates turned into enables, with
that change argued, or a model in which each clock edge is a step, and it must relate the 32-bit sums of the
two designs only within a round, which ties them to the counters of the slot control.

Drain state and normalizer busy (top, 96 and 102)
--------------------------------------------------

No legal input shows either mutant at the ports, and both are now proved, 102 under a rule that is argued
only. No test was added to the top-level testbench. ``resets_core`` already resets the core 58 cycles into a
drain and then runs a new layer, and the proofs below take a core reset in any cycle, so neither another
reset time nor another spacing of the input beats can show the mutants.

Drain state (96). The mutant keeps the drain count through a core reset, so it differs from the frozen tree
from a reset until the next layer start, which clears it in both. Only a partial sum in that window could
show the stale count. The proof has two steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Logic
     - Inputs
     - Property
   * - source
     - reset synchronizer (with the testbench's model of its cell, the asynchronous reset taken as
       synchronous), slot schedule, row 0, partition 0 with its memories and clock gates cut out as free
       outputs, ``scan_en`` low
     - free, with ``core_rst_n`` low for at least 5 cycles once it falls (the specified minimum)
     - from the release of a core reset up to the next layer start, ``psum_valid`` of partition 0 stays low
   * - tree
     - frozen ``ptu_psum_tree`` and the mutant side by side
     - free, under the property of the first step
     - ``result_valid`` equal, and ``result_beat`` and ``result_quarter`` equal whenever it is high

Every register in the cone of the first property is clocked by ``core_clk`` (checked with a cone selection in
Yosys), so cutting out the clock gates does not change it. ``layer_start`` is free in both steps, so they
hold for any layer control. ABC's ``pdr`` proves both from a start of zeros, in 16 s and 0.1 s (the lines of
``prove.sh`` above).

Each step fails on a bad input. Without the rule of the first step, the tree's miter fails in frame 10, and
with the slot schedule's run flag kept through a reset, the first step fails in frame 339. The minimum reset
length is needed, since without it the first step failed in frame 24,664 (279 s, a separate run whose
counterexample was not read). A shorter reset has no specified effect.

What is argued and not proved is the last link. The output store uses ``read_beat`` and ``read_quarter``
only to select the residual for the output stage, whose result it writes four cycles later only with
``result_valid``, at ``result_beat`` and ``result_quarter``, which are the same count four cycles later.

Normalizer busy (102). The mutant drops the term of ``norm_busy`` for a normalization beat in the serial path
(``active & active_norm``) or in the register after it (``x_norm``), which only gates the start of the next
statistics sequence. The proof shows, on the frozen RTL, that this term is low in every cycle where the other
terms of ``sequence_start`` allow a start, so the mutant starts every sequence in the same cycle and the two
designs never differ. Its scope is ``ptu_in_seq`` and ``ptu_norm`` with the reset synchronizer modelled as above,
every other input free, and one rule: a layer starts only while the input sequence has stopped (``run`` low). ABC's
``pdr`` proves it from a start of zeros in 12 s, and the same model reaches a sequence start in frame 137,
so the rule does not hold the sequencer back.

The rule is needed in this scope. Without it the same model fails in frame 473 (2 s), and a first model
with the input sequencer's two reset signals free instead of driven by the synchronizer failed in frame 819.
Neither counterexample was read. A layer start in the middle of a normalization group would be one such
case, since it restarts the input sequence with statistics beats while the normalizer, which takes no layer
start, still counts normalization beats.

The rule is argued and not proved. The layer control applies a commit only while no layer is active, a layer
ends only when its last token has left the output, which needs the residual beats of the last slot, and the
input sequence stops after exactly those beats. A core reset clears the input sequence and the normalizer
together, and the model takes it in any cycle, during normalization too. Between the last normalization beat
of a token and the next sequence start the normalizer itself takes eight statistics beats at least 16 cycles
apart, so the shortest legal spacing leaves at least 128 cycles against the 23 cycles of the normalization
pipeline.

Checks after the changes
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - At the freeze
     - After ``rfirst``
     - After the extra bench
   * - top, mutants
     - 29 of 30, 17 of 20 (``mut_top``)
     - 29 of 30, 18 of 20 (``mut_top_after``), survivors 30, 96 and 102
     - not run again, the top-level testbench is unchanged
   * - partition, mutants
     - 30 of 30, 18 of 20 (not run again before the change)
     - 30 of 30, 18 of 20 (``mut_part_after``), survivors 94 and 109
     - 30 of 30, 19 of 20 (``mut2_part`` and ``mut2_part_final``), survivor 94
   * - top, bench
     - 11 runs pass, 768,000 cycles
     - 11 runs pass, 792,268 cycles, 17.8 s of simulation (``mut_top_after``)
     - unchanged
   * - top, coverage
     - 100% of lines and branches
     - 100% of lines (1,313) and of branches (825)
     - unchanged
   * - partition, bench and coverage
     - pass, 100% of lines and branches
     - 14 of 14 items pass, 100% of lines (519) and of branches (339) (``mut_part_after``)
     - 14 of 14 items pass, 100% of lines (519) and of branches (339), 16.5 s of simulation
       (``mut2_part_final``, 14.1 s in ``mut2_part``)

The runs were ``signoff run signoff/LEVEL.toml --only bench,coverage,mutants -j 2 --out
/var/cache/ptu/NAME`` on the work tree with each change. The partition's bench check lists only the eleven
runs of the top-level testbench, and the extra bench ran in the mutant check (1.25 s and 1.35 s without a
mutant). No whole sign-off was run.

Survivors at the release bars
-----------------------------

At a release the sign-off counts only the top-level testbench, so the partition's own bench no longer catches
``ctl_first``, and nothing may be left open. Every mutant that survived at any of the four levels now has a
catching test or a proof that it cannot change a port of the top in functional operation, each proof seen to
fail on a bad copy or without its rule. The testbench, the model and the case files grew; no run, check or
expected value was removed, and the RTL is unchanged. The sign-off's own analysis takes none of these proofs,
so its mutant check still lists the proved mutants as survivors.

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Outcome
     - Shown by
   * - B partition, 19
     - bit 0 of ``value_clamped = 16'h8000`` in the half-to-even requantizer
     - caught by ``+test=stepping`` with the new B case ``clamps``
     - ``signoff run signoff/ptu_part_b.toml --only bench,coverage,mutants`` (``clamps_mut_b``), and the whole
       sign-off of the B partition in ``record_1_0_1`` and at the release bars in ``release_1_0_1`` (30 of 30)
   * - partition (A and B), 94
     - ``u_control.up_read_0`` stuck at 1
     - proved at the partition's ports, 32 lanes and full memories, ``scan_en`` low
     - ``tests/mutants/prove_up_read.sh``, in CI
   * - partition (A and B), 109
     - the registered ``first`` stuck at 0
     - proved unable to change a port of the top
     - ``tests/mutants/prove_first.sh``, in CI
   * - top (A and B), 30 (31 in the B top's draw of ``release_1_0_1``)
     - OUT_SCALE saturation stuck off for channel 0
     - proved at ``ptu_out_arith`` (unchanged since release 1.0)
     - ``tests/mutants/prove.sh``, in CI
   * - top (A and B), 96
     - ``!rst_n`` stuck at 0 in the drain state's clear
     - proved to the output store's outputs; the store link, argued at release 1.0, is now proved
     - ``tests/mutants/prove.sh`` and ``tests/mutants/prove_rules.sh``, in CI
   * - top (A and B), 102
     - the normalizer's busy term stuck at 0
     - proved; the rule of the layer control, argued at release 1.0, is now proved at the top
     - ``tests/mutants/prove.sh`` and ``tests/mutants/prove_rules.sh``, in CI

No top-level test can catch 94, 109, 30, 96 or 102, since each is proved unable to change a port in functional
operation. Scan shift (``scan_en`` high) lies outside every proof. The B top's mutant draw gave the same three
top survivors as A in release 1.0.

Value clamp of the half-to-even requantizer (B partition, 19)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The B partition's mutant 19 inverts bit 0 of the constant in ``value_clamped = 16'h8000`` (line 115 of the patched
``ptu_requant.v``), so a v clamped from below reads -32767 in place of -32768. The product then moves by s M,
which is below 2^9 wherever h(j) is in range and never reaches bit 16 by itself. The mutant therefore changes
h(j) only where prod = -2^15 s M is an exact tie (s M twice an odd number), and only at the ties that rounding
half to even takes to the other side, because the moved low bits act as the sticky term. No earlier B case
clamped v from below at such a product.

The B case ``clamps`` takes the input beats and register values of ``tiny`` with new P words for units 8k + 3
of every partition. These units have a constant g, and VS = 32767 with VB = -2^31, so v clamps from below
whenever av(j) is -2 or less, and prod / 2^17 is then -127.5, -63.5, 125.5, 126.5, 127.5 or -128.5, or far
beyond either clamp. The generator fails unless every partition has a token whose output changes with -32767 in
place of each v clamped from below, ties at -127.5 and at 126.5 that alone change a beat, ties at 127.5 and at
-128.5, and products that h(j) clamps to -128. In partition 0 v clamps from below 115 times and the output of
25 of the 32 tokens changes, and the case has 16 ties at -127.5 and 16 at 126.5 there. The run
``+test=stepping`` runs the layer after its core reset and compares every output beat. With the mutant it fails
from the first beat:

.. code-block:: text

   case clamps: TILES 1, 768 input beats, 256 output beats
   BENCH FAIL cycle 127036: layer 0 token 0 beat 0: got 0 c7c34681477cc5e64583c77cc764479bc70a46914793476a47654690c7104671, expected 0 c7c34681477cc5e94575c77cc764479cc70a46914792476a4765468fc7114673

.. list-table::
   :header-rows: 1

   * - B partition
     - Bench of 8d4c5bc
     - With ``clamps``
   * - mutant 19
     - survived
     - caught by ``test=stepping``
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - run ``stepping``
     - 88,862 cycles
     - 151,112 cycles, 3.5 s
   * - the twelve runs of the top-level testbench
     - not timed here
     - 21.8 s (22.9 s in the B top's bench check)

The figures after come from ``signoff run signoff/ptu_part_b.toml --only bench,coverage,mutants -j 3``
(``clamps_mut_b``: bench 15 of 15, lines and branches 100%, mutants in 490 s) and ``signoff run
signoff/ptu_top_b.toml --only bench -j 3`` (``clamps_bench_top_b``, 16 of 16). The figures before come from the same
mutant check on an export of 8d4c5bc with B copies of its own (``clamps_mut_b_before``, 324 s). Both runs drew the
same 50 mutants with the same changes, and only the verdict of mutant 19 differs. The partition's ``up_read_0``
stuck at 1 (94) survives as before. The B top's mutant check and the B bench on netlists were not run. The
CI's check of generated files covers ``tests/cases`` alone, so ``tests/cases_b`` was regenerated separately and
came out byte for byte.

Memory read enable (partition, 94), proof at the partition's ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No legal use of ``ptu_top`` shows the mutant, so no run was added to the top-level testbench. The slot schedule
raises ``tok_valid`` towards the partitions for exactly the 512 cycles from 256 to 767 after a slot start, and a
core reset takes ``tok_valid`` low one cycle before the partitions' reset, which abandons the round. Every hold
load therefore takes a sum whose elements came on consecutive cycles, each with a weight loaded in the cycle
before. The mutant only changes ``g0_word`` and ``v0_word`` in cycles after no read, and a lane uses such a value
only between rounds, in bank 1 or in the down phase, where the next round's first element restarts the sum. At
the partition a gap between token bytes inside a bank 0 round would show it, with a nonzero ``tok_data`` in the
gap, but the partition's protocol allows no gap.

``tests/mutants/prove_up_read.sh`` now proves that the mutant cannot change ``psum_valid`` or ``psum_data`` in any
cycle, at the ports of the full partition (32 lanes, every memory at full size), from a start of zeros, with
``scan_en`` low and every other input free except as the partition's protocol says. The proof has three steps.

.. list-table::
   :header-rows: 1

   * - Step
     - Logic
     - Property
     - Engine
   * - clock gate
     - ``ptu_clock_gate`` with the cell model whose latch follows the library's state table, a register behind
       it, and the same register with the gate's enable, under a free clock in every half cycle
     - both registers hold the same value in every step
     - ``clk2fflogic``, ``pdr``
   * - control
     - the frozen partition, its gated registers on ``core_clk`` with their gate's enable as the first step
       allows, with a count of the protocol's cycles (next ``ctl_start`` no earlier than S + 768, token bytes
       exactly at S + 256 to S + 767 of an up slot, ``rst_n`` free)
     - in every group a hold load takes a sum whose products all came from weights that the mutant shares
       (windows of ``tests/mutants/up_read_window.v``), with ten helper properties that tie the slot counters to
       the protocol's count
     - ``pdr``
   * - step
     - the frozen partition and the mutant, both converted as above, side by side, the windows of the control
       step
     - one induction step: with every register pair equal except ``capture_up_0``, the outputs of
       ``u_g0`` and ``u_v0``, ``g0_word``, ``v0_word`` and the lanes' weight, product and sum registers, which
       agree where their window says, and with the control step's property, all of this holds one cycle later
       and the partial sums are equal
     - ``iprove``

The script took 10 min 21 s, with the two pair models built side by side (about 10 GB each in Yosys). The step is built by ``tests/mutants/up_read_step.py`` from the two copies' AIG, in which synthesis has already
merged the registers that are equal by structure. It gives each shared pair one value, lets a register that may
differ take any value outside its window, and checks each window's update case by case with the window's
registers set, so that the two copies become the same logic wherever they must agree. It also checks that the
cases cover the window's own update, and that the windows and registers agree at the start of zeros. Together
with the control step, which holds in every reachable state under the protocol, the step makes the pair
equality an invariant of every trace that the protocol allows.

``tests/mutants/prove_up_read.sh /var/cache/ptu/up_read_1`` printed::

   clock gate as an enable: Property proved.  Time =     0.03 sec
   clock gate, bad copy: Output 0 of miter "/var/cache/ptu/up_read_1/gate_bad" was asserted in frame 1.  Time =     0.01 sec
   hold loads inside their windows: Property proved.  Time =    14.96 sec
   hold load of an up round reached: Output 0 of miter "/var/cache/ptu/up_read_1/reach" was asserted in frame 390.  Time =     2.27 sec
   gaps between token bytes: Output 0 of miter "/var/cache/ptu/up_read_1/gap" was asserted in frame 391. Time =    11.88 sec
   mutant, 240051 register pairs shared, 2561 bits that may differ, 2057925 gates in the step: UNSATISFIABLE  Time =   158.24 sec
   mutant, bad copy: SATISFIABLE (output = 0) Time =     2.60 sec

Each step fails on a bad input:

* a clock gate cell whose latch opens on the high phase, a counterexample in frame 1,
* the control step with gaps allowed between token bytes and without its helper properties, a hold load outside
  its window in frame 391 (``bmc3``), and the same model reaches a hold load of an up round in frame 390, so
  the protocol does not hold the slot back,
* the step with a bad copy of the mutant that also never reads G1 and V1 (``up_read_1`` stuck at 0), which
  gives a satisfying assignment.

The conversion of the twelve gated registers is a text change on a copy of the RTL, checked by count. A copy
without it fails the check that every register of the pair model takes ``core_clk``. Constants that the
frontend leaves undefined are set to 0 in both copies, as in the other proofs.

What is not proved. The step script is the project's own and is not itself proved, beyond the bad copy above.
Scan shift (``scan_en`` high) is outside the proof, since the gates then load every cycle and the mutant can show.
The sign-off's own mutant check was not run again, and it still lists the mutant as a survivor, because its
analysis does not take these proofs.

``ctl_first`` at the top (partition, 109)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No legal use of ``ptu_top`` was found that shows the mutant at a port, so no run of the top-level testbench
changed. The registered ``first`` only resets the slot control's ``token``, and ``token`` only forms the
token field of the hidden read address and, through ``write_token``, of the hidden write address. With
``first`` stuck at 0 both fields move by the same offset, and the offset changes only at a slot with
``ctl_first``. Over a layer every hidden read then returns the word that the frozen design reads, if the word
was written in that layer with a write address taken in that layer. This holds when:

- a layer starts only with no slot running, and TILES holds while slots run, so the first tile of every layer
  has up phases only, each later tile reads the words of the tile before it, and the last tile has down
  phases only;
- a core reset clears every valid of the partition's pipelines, and no slot starts after it before the next
  layer start.

A core reset in mid-layer, a commit while a layer runs (held as PENDING), REUSE, misordered beats and any
tile count therefore all leave the mutant hidden. A change of TILES while slots run, or a layer start right
after an up slot, would show it, and neither can happen through the register port.

``tests/mutants/prove_first.sh`` holds the proof, in four steps, and all four are proved. The mutant cannot
change a port of ``ptu_top`` in functional operation, within the limits listed at the end of this section.

.. list-table::
   :header-rows: 1

   * - Step
     - Logic
     - Property
     - Outcome
   * - layer control
     - reset synchronizer, ``ptu_layer_ctl`` with its two clock gates turned into enables (``scan_en`` low),
       slot schedule, output store, all other inputs free
     - TILES equal to its value of the cycle before, and no ``layer_start``, while ``run`` is set
     - proved, by induction of length 1 with nine helper invariants (counts of claimed and sent tokens)
   * - schedule
     - reset synchronizer, slot schedule, row 0, partition 0 with its memories and clock gates cut out, under
       the property of the first step, with a tracked hidden word (any constant)
     - every hidden write has a write address taken after the latest slot with ``ctl_first``, and every
       read of the tracked word follows such a write to it
     - proved, by induction of length 11 with 37 helper invariants (slot, round and write timing against
       the cycles since the slot start)
   * - hidden words
     - frozen partition and the mutant side by side, memories cut out, with a tracked word in each (any
       constants) and a free data bit, under the property of the second step on the frozen partition
     - read and write cycles equal, and both tracked words read at one cycle were last written by the same
       write
     - proved, by induction of length 1 with helper invariants (equal control, token fields at one offset)
   * - cone
     - frozen ``ptu_part``, hidden memories removed
     - the fanout of ``first`` holds only the registers ``token``, ``write_token`` and
       ``write_address``, and reaches no port, no other macro or clock gate, and no chip enable, write
       enable or write data of a hidden memory
     - proved (Yosys cone selection)

Schedule step
^^^^^^^^^^^^^

The property of the schedule step is not inductive by itself. Its state spans slots of 768 cycles, the wait
between slots and the last round of each up slot, whose hidden words are written in the next slot. The
model therefore keeps a few monitor registers beside the design, and the helper invariants tie every
counter to them:

.. list-table::
   :header-rows: 1

   * - Monitor
     - Content
   * - ``slot_tile``, ``slot_token``, ``layer_tiles``, ``in_layer``
     - slot of the schedule taken at its start, TILES of the layer, cleared by a core reset
   * - ``part_slot``, ``part_tiles``, ``part_layer``
     - the same slot and TILES as the partition takes them, three register stages later
   * - ``age``, ``whole``
     - cycles since the partition's latest slot start, and no core reset in the partition since then
   * - ``round_age``, ``round_slot``, ``round_index``, ``round_clean``
     - cycles since the last byte of the latest up round, its slot and round, cleared by a core reset or a
       slot with ``ctl_first``

The invariants state that the schedule's cycle runs three cycles ahead of ``age`` while no start or reset is
in flight, that the down and up counters follow ``age``, that the feed counter, the writer's value count and
its pending write follow ``round_age``, that ``write_token``, ``write_select``, ``write_round`` and the
latched write address belong to ``round_slot``, and that the tracked word is marked written once the
partition's slot has passed the up phase that writes it. The short register chains (schedule to partition,
requantizer valids) are left to the induction length of 11 instead of being stated.

Without the helper invariants the same induction still fails at length 16 (3.7 s). With them, ABC's ``ind``
on the AIGER output of the same model also proves the property in 12 frames (2.7 s), while ``pdr`` stays
undecided after 300 s. The script runs only the Yosys induction, which checks the base case from a start of
zeros as well.

Bad inputs
^^^^^^^^^^

Each step fails on a bad input. A layer control that applies a commit while a layer runs fails in step 8,
a slot schedule with a down phase in every slot fails in step 10, the hidden words without the rule of the
schedule step fail in step 3, and a slot control whose parameter address also takes two token bits fails
the cone check. The bad schedule is checked on the rule alone, without the helper invariants, so that its
counterexample is a read before a fresh write and not a broken helper. With the helper invariants of the
schedule step removed, the script prints a failure for that step and exits 1.

Run
^^^

``tests/mutants/prove_first.sh /var/cache/ptu/first_2`` took 32 s, exited 0 and printed::

   layer control: Induction step proven: SUCCESS!
   layer control, bad copy: SAT temporal induction proof finished - model found for base case: FAIL!
   hidden reads after a first slot: Induction step proven: SUCCESS!
   slot schedule, bad copy: SAT temporal induction proof finished - model found for base case: FAIL!
   hidden words of the mutant: Induction step proven: SUCCESS!
   hidden words without the rule: SAT temporal induction proof finished - model found for base case: FAIL!
   cone of the registered first: $driver$u_control.token $driver$u_control.write_token $driver$u_writer.write_address
   cone, bad copy: ERROR: Assertion failed: selection is not empty: @first_cone @hidden_control %i

.. list-table::
   :header-rows: 1

   * - Run
     - Schedule step
     - Time
     - Exit
   * - ``/var/cache/ptu/first_1``
     - ``pdr`` undecided after 900 s
     - 15 min 10 s
     - 1
   * - ``/var/cache/ptu/first_2``
     - induction of length 11 proved
     - 32 s
     - 0

Initial values in the proof flows
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A register with no initial value that only loads a constant can be replaced by that constant when
``opt -fast`` runs before ``setundef -init -zero``, which hides its first cycle. The flows of this proof set
every initial value to zero right after flattening. The flows of the other proofs were rebuilt with
``setundef -init -zero`` moved ahead of their first ``opt -fast`` and compared:

.. list-table::
   :header-rows: 1

   * - Model
     - Order in the flow
     - Result with zero values first
   * - ``drain_source``, ``norm_order`` (busy term), ``drain_tree``, ``memory_read``
     - ``opt -fast`` first
     - AIGER output identical byte for byte
   * - ``out_scale``
     - ``opt -fast`` first, then ``sat -set-init-zero``
     - same four register bits set to constant 0, induction proved in both orders
   * - ``first_schedule``, ``first_layer``, ``first_equal``
     - zero values after flattening, registers of ``memory_map`` after ``opt -fast``
     - AIGER output identical byte for byte
   * - ``up_read_gate``, ``up_read_control``, ``up_read_pair``
     - zero values before every ``opt -fast``
     - not rebuilt, no pass before the zero values folds a register

Every register bit that ``opt -fast`` made constant before the zero values loads a constant 0, the value it
also takes from zero. These are four bits in ``drain_source`` and four in ``out_scale``, each bit 0 of a
carry register in carry-save form. No register in the cone of a property is removed or changed by the order.

Limits
^^^^^^

- The proofs hold for ``u_part0``. Every row registers the same control once and every partition takes it
  from its row, so the other seven see the same sequence. This was read in ``ptu_top``, not proved.
- Functional mode only, with ``scan_en`` low. Clock gates are cut out only where no register in the cone of
  the properties is gated, which the scripts check with a cone selection in Yosys.
- The hidden memories are replaced by a tracked word at any constant address. The partition's memory words,
  the writer's ``word`` and the lanes do not enter the properties. Equal write data at equal write cycles
  follows from the cone step, because the write data lie outside the fanout of ``first``.
- The sign-off was not rerun. A proof is not a test, so at the release bars, where the partition's own bench
  does not count, the mutant is still reported as surviving. This section gives the reason no top-level
  test can kill it.

Layer start rule and output store (top, 102 and 96)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/mutants/prove_rules.sh`` completes the proofs of mutants 96 and 102 with Yosys, SymbiYosys
(``smtbmc yices`` and ``abc bmc3``) and ABC. It prints one line per result and exits non-zero when a proof is
missing or a bad copy passes. ``prove.sh`` is unchanged. ``tests/mutants/prove_rules.sh
/var/cache/ptu/rules_1`` took 381 s and printed::

   rule block, clock gates as enables: Networks are equivalent.  Time =     0.16 sec
   rule block, bad gate cell: Networks are not equivalent.
   store block, clock gates as enables: Networks are equivalent.  Time =     4.12 sec
   store block, bad gate cell: Networks are not equivalent.
   rule cone: cut at ptu_top/u_layer_ctl.u_apply_gate ptu_top/u_layer_ctl.u_capture_gate ptu_top/u_part0 ptu_top/u_regs , clocks ptu_top/core_clk ptu_top/u_layer_ctl.apply_clk ptu_top/u_layer_ctl.capture_clk
   rule cone, bad copy: other cells: ptu_top/u_layer_ctl.u_apply_gate ptu_top/u_layer_ctl.u_capture_gate ptu_top/u_part0 ptu_top/u_part1 ptu_top/u_regs
   layer start only with the input sequence stopped: engine_0 (smtbmc yices) returned pass for basecase engine_0 (smtbmc yices) returned pass for induction engine_0 did not produce any traces 0:00:03 (3)
   layer control, bad copy: failed assertion rule_layer._witness_.check_assert_rule_layer_v_68_1311 at rule_layer.v:68.5-68.34 step 7
   output stage, four stages: 28 24 24 28 registers, 3 inputs
   output stage, bad copy: ERROR: Assertion failed: selection is not empty: @stage1 @st
   output store with the drain mutant: engine_0 (smtbmc yices) returned pass for basecase engine_0 (smtbmc yices) returned pass for induction engine_0 did not produce any traces 0:04:44 (284)
   output store, no_rule: failed assertion store_link._witness_.check_assert_store_link_v_169_492 at store_link.v:169.5-171.83 step 11
   output store, free_result: failed assertion store_link._witness_.check_assert_store_link_v_169_493 at store_link.v:169.5-171.83 step 8

Clock gates as enables. Both proofs below take the two clock gates of the layer control and the 32 write
gates of the output store as enables on ``core_clk``. This is now proved for scan_en low. Each block as
written, with ``ptu_clock_gate`` and the project's model of its cell (``models/ICGx1_ASAP7_75t_R.v``, a latch
open while the clock is low and an AND), is compared against its copy with enables. Every input, the clock
included, is free in each step (``clk2fflogic``), and the start state is all zeros. ABC's ``dprove`` proves every
output of the two equal, in 0.2 s for the layer control and 4.1 s for the store. With a cell whose latch opens on
the high phase, the layer control differs in frame 5 and the store in frame 1. The project's model was read against the
kit's model of the cell, which has the same function, but the two were not compared by a tool. Scan shift
(scan_en high) is not covered.

Layer start rule (102). The rule under which the normalizer's busy term was proved, that a layer starts only
while the input sequence has stopped (``!(layer_start && run)`` in ``ptu_in_seq``), is proved at the top.
The model is ``ptu_top`` in function (``scan_en`` low) with three cuts, each a free input in every cycle:

.. list-table::
   :header-rows: 1

   * - Cut
     - Signals that enter the cone
     - Reason
   * - ``u_part0`` to ``u_part7``
     - ``psum_valid`` of ``u_part0``
     - partitions out of scope
   * - ``u_regs``
     - ``commit_req`` and the staged values
     - a free value in every ``core_clk`` cycle covers any register traffic, any ``cfg_clk`` and any
       ``cfg_rst_n``, so the register block and its reset synchronizer are left out
   * - ``u_capture_gate``, ``u_apply_gate``
     - the gated clocks of the held and applied layer values
     - each gate is replaced by an enable on ``core_clk``, as proved above

A cone selection in Yosys from ``u_in_seq.run`` and ``layer_start``, stopped at the partitions, the register
block and the clock gates, meets exactly those four cells, and its registers are clocked by ``core_clk``,
``apply_clk`` and ``capture_clk`` only. The script fails on any other outcome. On a copy of the RTL in which
a bit of partition 1's partial sums is ORed into the adder tree's ``psum_valid``, the same check meets
``u_part1`` as well and reports it. Every other block of the top is in the model as written. The core reset
goes through the reset synchronizer as in ``drain_source.v`` (asynchronous reset taken as synchronous) and is
low for at least the specified 5 cycles once it falls. The start state is all zeros.

Bit-level PDR did not find the invariant (ABC's ``pdr`` ended undecided after 600 s in frame 274), so the proof
states it, and k-induction of depth 8 proves it together with the rule in 3 s. While a layer runs, the
residual beats that the input sequence has taken equal eight times ``tokens_out`` plus the output store's
``head`` plus its occupied entries. Between layers the input sequence has stopped and every entry is free.
With the sequence running fewer than 256 beats per tile have been taken. The remaining terms bound the
sequencer's state (``tile`` against ``tiles``, and the slot phases). So ``tokens_out`` can reach 32 per tile,
and the layer end, only after the last residual beat has stopped the input sequence. With a layer control that
applies a commit while a layer is active (``apply = pending``) the rule fails in step 7.

Output store (96). The last link is now proved. The model holds the frozen tree and the mutant, each with
``ptu_res_store`` as connected in the top, under the property of the first step in ``prove.sh`` (no partial
sum from the release of a core reset up to the next layer start). Every other input of the tree and the store
is free, and the two resets are free and independent. The output stage is replaced by a window of its last
four cycles of inputs and a free 64-bit result on each side, with the two results equal whenever the two
windows are. The miter asserts that every output of the two stores is equal (``pair_out_valid``,
``pair_out_data``, ``pair_out_last``, ``entry_free``, ``res_held``, ``token_out``). These are the only
signals through which the tree reaches the rest of the top.

The window is justified by a structural check of ``ptu_out_arith`` in Yosys (``tests/mutants/store_arith.ys``).
After flattening, every register is a plain ``$dff`` on ``core_clk`` without an initial value, there is no
latch, memory or combinational loop, and the registers fall into four disjoint stages of 28, 24, 24 and 28
cells. The outputs read only the last stage, each stage reads only the one before, and the inputs
(``out_scale``, ``in_sum``, ``in_res``) feed only the first. So the output in cycle t is a function of the
inputs in cycle t - 4 alone, and from a start of zeros it is the same constant in both copies for t < 4. A copy
in which ``out_sat`` holds its value fails the check, since that register then falls into two stages. A SAT
check of the same fact, two copies from free initial states with shared inputs compared after four cycles,
had not finished after 900 s.

With the terms below the store miter is inductive at depth 1, and ``smtbmc yices`` proves it in 284 s:

- equal store contents, states and heads, equal row and sum registers, and equal valid stages
- no valid stage while the quiet flag of the first step is set, and equal drain counts while it is clear
- equal read positions, windows and delayed result positions when the quiet flag was clear one to five cycles
  before, and every set valid stage preceded by enough cycles with the flag clear

Without the first step's property the same miter fails in step 11 (``abc bmc3``, 27 s). Without the pairing
of the two results it fails in step 8 (8 s). Both fail at the assertion on the store's outputs.

Together with the two steps in ``prove.sh``, mutant 96 is proved unable to change a port of the top. Mutant
102 is proved in the same sense by the rule and the earlier proof under it. Both proofs hold within the cuts
above and with scan_en low. The sign-off's own mutant check still lists both as survivors.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - clock gates of the layer control and of the store as enables
     - proved (``dprove``), and a cell with its latch open on the high phase differs
     - under 25 s in all
   * - rule cone
     - cut at ``u_part0``, ``u_regs``, ``u_apply_gate``, ``u_capture_gate``, and ``u_part1`` reported on the
       bad copy
     - under 10 s
   * - rule at the top
     - proved (basecase and induction, depth 8)
     - 3 s
   * - rule, bad layer control
     - fails in step 7
     - 2 s
   * - output stage as a four-stage pipeline
     - proved (28, 24, 24 and 28 registers), and the copy with a held ``out_sat`` fails
     - under 5 s
   * - output store with the drain mutant
     - proved (basecase and induction, depth 1)
     - 284 s
   * - output store without the first step's property
     - fails in step 11
     - 27 s
   * - output store without the pairing of results
     - fails in step 8
     - 8 s

At the release run
~~~~~~~~~~~~~~~~~~

The whole sign-off at the release bars (``release_1_0_1``) counted the top-level testbench alone. The partition
and the B partition caught 30 of 30 mutants and 18 of 20 control mutants each, with the survivors 94
(``up_read_0``) and 109 (``ctl_first``), both proved above; the B partition's clamp constant (19) was caught.
The A top caught 29 of 30, 18 of 20 and the B top 29 of 30, 18 of 20, with the survivors 30, 96 and 102 (A) and
31, 96 and 102 (B), each proved above. The first attempt at the release run (``release_1_0_1_try1``) gave the same
figures at the three levels that it finished. The B top's 31 is the A top's 30: the same expression of
``ptu_out_arith.v`` line 13 (``scale_special`` stuck at 0 in the exponent of channel 0), numbered one later in
the B draw. No survivor seen at any level is without a catching test or a proof.

On the B sources
~~~~~~~~~~~~~~~~

The proofs above read the A sources. The B stepping changes ``ptu_requant.v`` in the partition and
``ptu_regs.v`` and ``ptu_top.v`` in the top; the modules of the survivors are unchanged, but the partition's
proof of 94 takes its lanes, and the top's rule and store proofs take ``ptu_top.v``. ``tests/mutants/prove_b.sh``
therefore runs the four proof scripts, each with its bad copies, in a copy of the tests, models and bench whose
``rtl/`` is the B stepping's. It stops when there are no B sources or when they equal A's (both seen). Run on
the B sources of the release build (``B_RTL`` set to them), side by side, the four passed in 21 minutes:

.. list-table::
   :header-rows: 1

   * - Script
     - Result on the B sources
   * - ``prove.sh``
     - passed: output stage proved and its bad copy refuted, normalizer busy term proved, partial sums after
       a core reset proved and the slot schedule's bad copy refuted, drain state proved, memory read cone
       equivalent
   * - ``prove_rules.sh``
     - passed: both blocks equivalent with their clock gates as enables and refuted with a bad gate cell, the
       rule cone cut as on A, the layer rule proved and refuted on its bad copy, the output stage's four stages,
       the output store with the drain mutant proved and refuted without the rule and with a free result
   * - ``prove_first.sh``
     - passed: layer control, hidden reads after a first slot and the mutant's hidden words proved, each
       refuted on its bad copy, and the cone of the registered ``first`` limited to the hidden addresses
   * - ``prove_up_read.sh``
     - passed: the clock gate as an enable proved and refuted on its bad copy, the hold loads inside their
       windows proved, the up round's hold load and the gaps between token bytes reached, and the mutant's
       step unsatisfiable over 240,074 shared register pairs (2,561 bits that may differ), satisfiable on the
       bad copy

The script is not in CI, which runs the A proofs; it needs ``make b-sources`` and about 20 GB for the last
proof.
