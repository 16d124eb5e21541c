Mutant survivors after the RTL freeze
=====================================

The sign-off's mutant check at the RTL freeze left four survivors at the top and two in the partition. The
top's were read from the mutant list of ``signoff run signoff/ptu_top.toml --only mutants -j 2 --out
/var/cache/ptu/mut_top`` (``mut_top``, 1,311 s), the partition's from the run after the change. Two are now
caught by tests, one is proved unable to change a port, and three stay open. The RTL is unchanged.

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
     - proved equivalent at the ports of ``ptu_out_arith``
   * - top, 96
     - ``rtl/top/ptu_psum_tree.v:59``: ``!rst_n`` stuck at 0 in ``!rst_n || layer_start``, in the logic of
       ``u_psum_tree.drain``
     - open, no test or proof
   * - top, 102
     - ``rtl/top/ptu_norm.v:116``: ``(active & active_norm) | x_norm`` stuck at 0, in the logic of
       ``u_norm.norm_busy``
     - open, no test or proof
   * - top, 108
     - ``rtl/part/ptu_hidden_writer.v:55``: the condition ``hidden_valid && count[2:0] == 3'd7`` inverted,
       in the logic of ``u_part7.u_writer.write_address``
     - caught by ``+test=rfirst``
   * - partition, 94
     - ``rtl/part/ptu_slot_control.v:119``: ``u_control.up_read_0`` stuck at 1
     - open, the memories' half proved
   * - partition, 109
     - ``rtl/part/ptu_part.v:38``: ``first`` stuck at 0
     - caught by ``tests/part/run.sh``, not by the sign-off's partition check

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
every case passed on the frozen RTL. The sign-off's partition check runs only the top-level testbench, so
the mutant stays a survivor there until the partition's testbench, which reads two internal signals and
prints no ``BENCH PASS`` line, is made fit for that check and added to it.

Proofs
------

``tests/mutants/prove.sh`` runs both proofs below with Yosys and ABC. The equivalence checker of the flow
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
stuck off in its place, which changes the outputs, had not found the difference by the end of its 900 s
limit, nor had a bounded check of six cycles from zeros after 420 s, so this proof was not seen to fail on
a bad input. The sign-off's own check still lists the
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

Drain state and normalizer busy (top, 96 and 102)
--------------------------------------------------

Neither can change a port as far as the specification goes, by the following reasoning, which no test or proof
has checked. Every layer start clears the drain state, and after a core reset of the minimum length no partial
sum reaches the top before the next layer start. The input order puts eight statistics beats of the next token
after the last normalization beat of a token, so at least 128 cycles pass between that beat and the sequence
start, against about 23 cycles of normalization pipeline. Both arguments rest on state far from the mutated
line (the input sequencer, the partitions' slot control), so a proof needs the top with its partitions, and
none was run. Both stay survivors.

Checks after the change
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - top, mutants
     - 29 of 30, 17 of 20 (``mut_top``)
     - 29 of 30, 18 of 20 (``mut_top_after``), survivors 30, 96 and 102
   * - partition, mutants
     - 30 of 30, 18 of 20 (figures of the freeze, not run again before the change)
     - 30 of 30, 18 of 20 (``mut_part_after``), survivors 94 and 109
   * - top, bench
     - 11 runs pass, 768,000 cycles
     - 11 runs pass, 792,268 cycles, 17.8 s of simulation (``mut_top_after``)
   * - top, coverage
     - 100% of lines and branches
     - 100% of lines (1,313) and of branches (825)
   * - partition, bench and coverage
     - pass, 100% of lines and branches
     - 14 of 14 items pass, 100% of lines (519) and of branches (339) (``mut_part_after``)

The runs were ``signoff run signoff/LEVEL.toml --only bench,coverage,mutants -j 2 --out
/var/cache/ptu/mut_LEVEL_after`` on the work tree with these changes. No whole sign-off was run.
