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
