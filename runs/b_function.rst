B stepping: function, model and testbench
=========================================

The B stepping rounds the partition's hidden requantization half to even and adds a sticky saturation flag in
STATUS bit 5. The interface specification now gives both in its section on the B stepping. The reference model
takes the stepping as an option, the B stepping's results are generated into ``tests/cases_b``, and the
testbench changes for B are patches in ``eco/`` that ``make b-sources`` (``eco/b_sources.mk``) applies to copies
in ``build/stepping_b``, next to the RTL with both RTL patches. ``designs/ptu_part_b.json`` and
``designs/ptu_top_b.json`` name those copies, so they hold for a build folder of ``build``. The RTL copy has a
digest of its own, without the benches, so that a bench change redoes no synthesis of the B stepping. A patch
that does not apply stops the target, which was seen once with the bench patch given twice.

Clearing the flag
-----------------

The trial patch cleared the flag only with a core reset, so software could clear it only by resetting the core.
The flag now clears when a commit is applied, as ORDER_ERR and WT_ERR do, and with a core reset. A cfg reset
alone leaves it, since it lives in the core. A read or a write of STATUS leaves it too. A clear from the register
port (on read, or write one to clear) would need a second crossing from ``cfg_clk`` into ``core_clk`` and about
three more flops, while the commit already crosses with its own handshake. Because a commit is applied only
after the running layer's last output beat has left, the flag read between layers covers exactly the layer
before.

The change to ``eco/ptu_top_saturation.patch`` is one branch in the flag's register:

.. code-block:: text

       if (!core_rst)
         saturated <= 1'b0;
   +   else if (layer_start)
   +     saturated <= 1'b0;
       else if (result_valid && out_sat != 4'd0)
         saturated <= 1'b1;

``layer_start`` is the registered apply pulse of the layer control (``u_layer_ctl/layer_start``), the signal that
already clears ORDER_ERR. The metal change has to follow. Its flag flop's input was
``AOI21(A1 = NOT flag, A2 = NOT set, B = reset)``, which is ``(flag OR set) AND NOT reset``, with ``set`` the
registered write valid ANDed with the OR of the four registered saturation selects and ``reset`` the active-high
output of ``u_core_reset/timed_n[1]``. The B input now has to be ``reset OR layer_start``:

.. code-block:: text

   D = AOI21(NOT flag, NOT set, NAND2(core_rst, NOT layer_start))
     = (flag OR set) AND core_rst AND NOT layer_start

``NOT layer_start`` is the QN output of the ``layer_start`` flop, and ``core_rst`` the true polarity of the
synchronized reset, a copy behind an inverter or else one more spare inverter on the QN net. That is one more
NAND2, and at most one inverter and the repeating inverters of the new wire, so 12 to 14 gates against the
trial's 11, with the same 3 flops. The synchronizer, the address decode and the read path do not change. This
record did not change ``eco/ptu_top_saturation.tcl`` or run it.

Model and case files
--------------------

``ptu.Unit``, ``ptu.up_phase`` and ``ptu.requantize`` take ``stepping`` (``"A"`` by default, or ``"B"``). In the
B stepping the requantizer adds the round bit only with the sticky term or bit 17, and STATUS has bit 5, set by
a saturated output channel and cleared where the specification says. ``python3 model/gen_cases.py`` writes the A
cases as before. Written into an empty folder, every file equalled the committed one (``diff -r`` over
``tests/cases``, the README aside, found no difference). ``python3 model/gen_cases.py --stepping B`` writes
``tests/cases_b``, whose README gives the files. ``python3 model/test_model.py`` passes 25 tests, among them the
flag's set and clear rules, rounding that differs only where a product is a tie, and the B ``tiny`` files
recomputed from the stage functions. That last test fails, as it should, when it is given the A files.

.. code-block:: text

   layer_sfirst: 0 saturated channels, 5 positive and 7 negative ties that alone change a token's output
   corners: 1003 saturated channels, 1 positive and 6 negative ties that alone change a token's output
   corners_late: 48 saturated channels, 1 positive and 6 negative ties that alone change a token's output

A single tie can change a token's saturation: ``corners`` saturates 1,003 channels in the B stepping against
1,004 in the A stepping.

Testbench
---------

``eco/ptu_tb_b.patch`` makes the bench read each case's register values and results from ``tests/cases_b``, so
every run compares the outputs with the B stepping's, allows bit 5 in STATUS (bits 31 to 6 must read 0), and
adds the run ``+test=stepping``, the twelfth. That run takes ``corners_late`` and polls STATUS through the layer.
A read made at an edge before the first saturated beat has been offered must show bit 5 clear, and every read
made three or more ``cfg_clk`` cycles after that beat has left must show it set. Writes of 0xFFFFFFFF and 0x20
to STATUS and a cfg reset alone must leave it set, and a commit captured during the layer must leave it set
until the layer ends. When that commit applies, STATUS must read LOADED alone. Then the beats of the first
positive and the first negative single tie of ``ties.hex`` are compared with the B results, and after them
every other beat. Last, a layer over the loaded weights at OUT_SCALE 2^127 sets the flag again from its first
beat, and a core reset must clear it. ``eco/ptu_part_tb_b.patch`` lets the partition's own bench take its
partial sums from another folder (``+results=tests/cases_b/NAME``).

Runs
----

The runs took a clean export of 15ceeff with this work's files and the working tree's two benches added, and a
build folder of their own, in which ``make b-sources`` made the copies. In ``b_function_1`` to ``b_function_3``
the testbench was built as the sign-off's bench check builds it (``verilator --binary --timing``, two build
jobs, 268 s), and each run was started from the export's root with ``+period_ns=1.0`` last. A run passed when
its last line was ``BENCH PASS`` and no line held ``BENCH FAIL``. The script that did so is not in the project.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL under the B bench
     - Runs passed
     - Notes
   * - ``b_function_1``
     - B (both patches)
     - 12 of 12
     - 16.9 s for all runs, ``token_cycles`` 768, ``stepping`` 88,862 cycles
   * - ``b_function_2``
     - A (``rtl/``)
     - 4 of 12
     - misorder, specials, resets_both and resets_sweep compare no output beat with the case files
   * - ``b_function_3``
     - B with the trial's flag, cleared only by a core reset
     - 0 of 2 run (``regs``, ``stepping``)
     - fails where a commit should have cleared the flag

On the A RTL the run ``stepping`` fails on the flag and on both ties:

.. code-block:: text

   BENCH FAIL cycle 55433: up to the first saturated beat: SATURATED reads 0 32.7 ns after beat 177, the first with a saturated channel, left
   BENCH FAIL cycle 62553: positive tie in token 25: 8 of its beats wrong, beat 0 got 7e36fd06ff497f16fd8dff7fff187f7fff5bfeb27e117f357e53fe937d97ff7f, expected 7e37fd07ff497f16fd8eff7fff187f7fff5bfeb27e107f357e53fe937d96ff7f
   BENCH FAIL cycle 62553: negative tie in token 5: 8 of its beats wrong, beat 0 got fee4fec3feccfdadfe3e7c31fe4ffe65fc7afe727d717e01fddffe7c7e9dfdf4, expected fee4fec3feccfdadfe3e7c2bfe4ffe66fc75fe727d737e01fddefe7d7e9dfdf4
   BENCH FAIL cycle 62553: 248 of 256 output beats differ

The tie in token 25 is the product 33 x 2^16 (16.5) of partition 5, unit 26, which rounds to 17 half up and to
16 half to even. The tie in token 5 is -3 x 2^16 (-1.5) of partition 0, unit 39, which gives -1 and -2. With
the trial's flag:

.. code-block:: text

   BENCH FAIL cycle 127833: TILES = 0 with REUSE after two layers: STATUS reads 00000022, expected 00000002 under mask ffffffff
   BENCH FAIL cycle 62553: TILES = 0 with REUSE applied after the saturated layer: STATUS reads 00000022, expected 00000002 under mask ffffffff

The partition's bench, patched and built with the B partition RTL, passed ``tiny`` and ``corners`` against the
B partial sums (10,112 partial-sum beats each, ``b_function_4``). Built with the A partition RTL it failed on
``tiny`` from partition 7, token 4 on.

Last, ``signoff run signoff/ptu_top_b.toml --only bench,coverage -j 2`` ran in the same export with an output
folder of its own (``b_function_5``), on the B copies that ``designs/ptu_top_b.json`` names:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 175 s
   PASS  coverage     3 of 3 items passed, 194 s
   figures: bench_token_cycles=768 bench_steady_from_ns=38472 bench_steady_to_ns=62280 bench_cycles=86922
   SIGNOFF PARTIAL ptu_top_b (not signed off): 2 passed

Coverage reached 100% of the 1,320 lines and of the 829 branches of the B RTL.

Not checked
-----------

- The B bench on netlists, in four states, or with the sign-off's mutant check, and the sign-off of
  ``signoff/ptu_part_b.toml``.
- ``eco/ptu_top_saturation.tcl`` still builds the trial's flag, so the changed top netlist does not yet match
  the patched RTL.
- The crossing of the flag from the patched RTL's register ``saturated`` is not listed in
  ``signoff/ptu_top_b.toml``, which lists the spare flop of the metal change.
