Pair-transition unit interface
==============================

The pair-transition unit (PTU) applies layer normalization and a gated feed-forward layer to every token of a
pair representation and adds the residual. A token has 128 BF16 channels and travels as eight 256-bit beats.
Tokens come in tiles of 32. This document specifies what is seen at the ports of ``ptu_top`` and of its
partition ``ptu_part``, the registers, and the arithmetic of every stage, to the bit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Logic
   * - ``core_clk``
     - 1.0 GHz in function, 100 MHz in scan shift
     - datapath, partitions, layer control
   * - ``cfg_clk``
     - 100 MHz, asynchronous to ``core_clk``
     - register block

Every port other than the register port is synchronous to ``core_clk`` and is sampled on its rising edge. The
register port is synchronous to ``cfg_clk``.

Each domain has its own active-low reset input (``core_rst_n``, ``cfg_rst_n``). A reset input drives a two-stage
synchronizer that asserts at once and releases on a clock edge. Its output only gates the handshake outputs of
the domain (``pair_in_ready``, ``pair_out_valid``, ``wt_ready`` for the core, ``reg_ack`` for the register
block), which are therefore low from the moment the reset input falls, so no port takes or offers a transfer
while the logic behind it is in reset. Two plain flops then resynchronize that output, so both of its edges reach
the logic on a clock edge, and the result drives every synchronous reset of the domain and also gates the same
outputs. Logic and ports therefore leave reset on the same edge, and no register samples a reset that changes
within the cycle.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Release
   * - ``core_rst_n``
     - 5 ``core_clk`` cycles
     - the logic leaves reset on the fourth rising edge after the input rises, and acts first on the fifth
   * - ``cfg_rst_n``
     - 3 ``cfg_clk`` cycles
     - the register block leaves reset on the fifth rising edge after the input rises, so an access offered
       from the release is made on the sixth edge and acknowledged in the cycle after it

The minimum lengths put every register of the domain into reset before the input rises. In the core domain the
two timed flops take two edges and the copy of the reset sent to the partitions passes three more register
stages (the same stages as the slot control), which gives five cycles. In the register block the request and
acknowledge logic is reset by the second timed flop and the staged values one edge later by a third, which gives
three cycles. The third flop keeps the staged values stable for one ``cfg_clk`` period after a raised commit
request is withdrawn, which is longer than the core needs to see the request fall (three ``core_clk`` cycles).
A shorter pulse is still stretched by the synchronizer, but its effect is not specified.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - The running layer is abandoned, the input sequence, the token store, the residual and output store and
       the partitions' slot state are cleared, the weights are marked not loaded, a captured commit is
       dropped, and the error flags clear. SRAM contents are kept but no longer count as loaded. The register
       block keeps its values. A commit request that is still raised when the reset ends is captured and
       applied then, through the request's synchronizer, so that the first input beat of its layer is taken on
       the eighth edge after the input rises and its first weight beat on the ninth, when they are offered
       from the release. Otherwise the values must be
       committed again. The request stays raised until the register block sees the acknowledge, about three
       ``cfg_clk`` cycles after the capture, so a commit captured shortly before a core reset can be applied
       again. To abandon a layer with a core reset, give the reset only once CTRL bit 0 reads 0.
   * - ``cfg_rst_n`` alone
     - The registers return to their reset values, and a commit request that no ``core_clk`` edge has sampled
       is withdrawn from the moment the input falls. A request that a ``core_clk`` edge sampled before the
       fall can still be captured on the next two ``core_clk`` edges, with the staged values intact, which are
       reset only on the fourth ``cfg_clk`` edge after the fall; a request that waits behind PENDING is
       captured in those two edges if the running layer ends in them. The core is not disturbed: a running
       layer completes with the values it captured, and a commit that the core has captured is applied as
       usual. The STATUS synchronizers are not reset, so STATUS reads the core's flags from the first access
       after the reset.
   * - both, overlapping
     - Each acts as above, in either order. A commit in flight is withdrawn by the register reset before the
       core reset ends, so after both have ended the unit is idle with reset values and no layer.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core clock and reset
   * - ``cfg_clk``, ``cfg_rst_n``
     - in
     - 1
     - register clock and reset
   * - ``pair_in_valid``, ``pair_in_ready``
     - in, out
     - 1
     - input beat handshake
   * - ``pair_in_data``
     - in
     - 256
     - 16 BF16 channels, channel 16b+i of beat b in bits 16i+15 to 16i
   * - ``pair_in_pass``
     - in
     - 2
     - 0 statistics, 1 normalization, 2 residual, 3 not used
   * - ``pair_in_last``
     - in
     - 1
     - high on the eighth beat of a token in every pass
   * - ``pair_out_valid``, ``pair_out_ready``
     - out, in
     - 1
     - output beat handshake
   * - ``pair_out_data``
     - out
     - 256
     - 16 BF16 results, same channel order as the input
   * - ``pair_out_last``
     - out
     - 1
     - high on the eighth beat of each output token
   * - ``wt_valid``, ``wt_ready``
     - in, out
     - 1
     - weight beat handshake
   * - ``wt_data``
     - in
     - 128
     - weight beat
   * - ``wt_last``
     - in
     - 1
     - high on the last beat of a layer's load (beat 13,311)
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1
     - register access handshake
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 6
     - byte address, bits 1 and 0 ignored
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32
     - write and read data
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37
     - scan chains, see below

A valid/ready transfer happens on a rising edge at which both are high. Valid must not fall, and data must not
change, until the transfer. Ready may fall at any time without a transfer. A reset cancels the transfers offered
to its domain, so valid may fall while the domain's reset input is low.

Scan chains 4p to 4p+3 are the four chains of partition ``u_part<p>`` (p from 0 to 7). Chains 32 to 35 are the
top's ``core_clk`` chains and chain 36 its ``cfg_clk`` chain. A partition chain passes one ``core_clk`` flop
of the top between ``scan_in`` and the partition and one between the partition and ``scan_out``, so at the top's
ports it is two bits longer than in the partition. The reset synchronizers are in no chain.

Register port
-------------

The requester drives ``reg_req`` high with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until it
samples ``reg_ack`` high. A register reset cancels the access, so ``reg_req`` may fall while ``cfg_rst_n`` is
low. The block answers every request, mapped or not. When an edge samples ``reg_req`` high and ``reg_ack`` low,
the access is made at that edge and ``reg_ack`` is high for exactly the following cycle, with ``reg_rdata``
valid. ``reg_rdata`` holds until the next acknowledge. A requester that keeps ``reg_req`` high after the
acknowledge starts its next access with the edge that ends the acknowledge cycle, so back-to-back accesses take
two cycles each.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - CTRL
     - W, R
     - 0
     - bit 0: write 1 to commit the staged values. Reads 1 while the commit handshake is in flight. A write
       of 1 while it reads 1 is ignored. Other bits read 0 and ignore writes.
   * - 0x04
     - STATUS
     - R
     - 0
     - bit 0 ACTIVE, bit 1 LOADED, bit 2 PENDING, bit 3 ORDER_ERR, bit 4 WT_ERR, bits 31 to 5 reserved
   * - 0x08
     - IN_SCALE
     - R/W
     - 0x3F800000
     - FP32 input scale, applied after normalization
   * - 0x0C
     - OUT_SCALE
     - R/W
     - 0x3F800000
     - FP32 output scale, applied to the summed partial results
   * - 0x10
     - EPSILON
     - R/W
     - 0x3727C5AC
     - FP32 epsilon added to the variance
   * - 0x14
     - TILES
     - R/W
     - 1
     - bits 15 to 0: tiles in the layer. Bits 31 to 16 read 0.
   * - 0x18
     - LAYER
     - R/W
     - 0
     - bits 7 to 0: layer number (kept for software, no effect), bit 8: REUSE, keep the loaded weights.
       Bits 31 to 9 read 0.

Other offsets read 0 and ignore writes. Writes to IN_SCALE, EPSILON, OUT_SCALE, TILES and LAYER while CTRL bit 0
reads 1 are acknowledged and ignored, so the values that the core captures cannot change under it.

.. list-table::
   :header-rows: 1

   * - STATUS bit
     - Meaning
   * - ACTIVE
     - a layer is running: from the commit being applied until its last output beat has left
   * - LOADED
     - all 13,312 weight beats of the running or last layer are written in the partitions
   * - PENDING
     - the core holds a captured commit that waits for the running layer to end; on a commit to an idle unit,
       for one ``core_clk`` cycle before the commit is applied
   * - ORDER_ERR
     - an input beat broke the input order since the last commit was applied
   * - WT_ERR
     - ``wt_last`` disagreed with the beat count since the last commit was applied
   * - bit 5
     - reserved for a saturation flag, reads 0
   * - bit 5, B stepping
     - SATURATED: an output channel saturated since the last commit was applied (see B stepping)
   * - bits 31 to 6
     - reserved, read 0

STATUS bits cross from ``core_clk`` through two-flop synchronizers, so a change in the core is seen in a read
made three ``cfg_clk`` cycles later, and a read made earlier may return either value.

Layers
------

Software writes the staged values and then writes 1 to CTRL bit 0. The register block raises a request to the core
and keeps CTRL bit 0 at 1 until the core has acknowledged and the handshake has returned to idle. The core captures
all staged values together when it first sees the request and has no captured commit already, and sets PENDING. On
a commit to an idle unit PENDING is set for one ``core_clk`` cycle before the commit is applied, and a read may see
it. A second commit issued while PENDING is set stays in flight until the running layer ends and the core can
capture it.

A captured commit is applied when no layer is running, that is at once if the unit is idle, or otherwise when
the running layer's last output beat has left. Applying it starts a new layer with the captured values: ACTIVE
sets, PENDING, ORDER_ERR and WT_ERR clear, and LOADED clears unless REUSE is set. Input beats are refused
(``pair_in_ready`` low) between layers, so no beat of the next layer is taken with the previous layer's values.

A layer with LOADED clear first loads its weights. ``wt_ready`` is high while the layer is active and its load has
beats left, and falls on the edge that takes the 13,312th beat, so that a DMA may stream the next load straight on.
The top sends the beats to the partitions in turn. Because the partitions take weight beats only between slots,
``wt_ready`` rises no earlier than 768 cycles after the start of the previous layer's last slot. LOADED sets once
the last beat is written in its partition, seven cycles after the edge that takes it, and ``wt_ready`` stays low
until a later layer is applied without REUSE. A layer with REUSE set and LOADED still set from the previous layer
loads nothing. REUSE after a core reset has no weights to keep, so the layer loads. The first slot starts only when
LOADED is set, so a layer never computes with a partial load.

A layer of T tiles runs 32(T+1) slots. Slot k (from 0) has an up phase for token k mod 32 of tile k div 32 when
k < 32T, and a down phase for token k mod 32 of tile (k div 32) - 1 when k >= 32. A layer with TILES = 0 runs no
slot and ends once its weights are loaded. The layer ends when its last slot has produced all output beats and
the last of them has left.

Input order
-----------

The buffer must send, for each slot k in order, the beats that the slot needs:

1. When slot k has an up phase, the eight statistics beats of its up token (pass 0), then the eight
   normalization beats of the same token (pass 1).
2. When slot k has a down phase, the eight residual beats of its down token (pass 2), either all before the
   statistics beats or all after the normalization beats.

Within a pass the beats carry channels 0 to 15, 16 to 31 and so on, and ``pair_in_last`` is high on the eighth.
For a slot with both phases, the unit takes a first beat with pass 2 as the start of the residual-first order,
and any other first beat as the start of the statistics-first order.

The statistics use the statistics beats, y(c) the normalization beats and res(o) the residual beats (see
Arithmetic); each stage reads only the beats of its own pass.

A beat whose pass or last flag disagrees with the expected position is taken as the expected beat, with its
data, and sets ORDER_ERR. The sequence therefore never stalls on a bad beat. The tokens whose beats all came
before the bad beat are correct, and the other results of that layer are undefined. The layer still sends eight
beats a token, with ``pair_out_last`` on the eighth, and ends as usual.

Statistics and normalization beats are taken by serial datapaths at one channel a cycle, so two of them are
taken at least 16 cycles apart, and ``pair_in_ready`` is low in between unless a residual beat is due. Residual
beats are taken at one a cycle while the residual and output store has a free entry. The first beat of a slot
with both phases also waits for the statistics datapath, whichever pass it carries, so that ``pair_in_ready``
does not depend on ``pair_in_pass``. A normalization beat also waits until the half of the token store that it
fills has been broadcast by the slot before last.

Weight stream
-------------

A load is 13,312 beats: 1,664 beats for each partition in turn, partition 0 first. The beats of one partition
are, in order:

.. list-table::
   :header-rows: 1

   * - Beats
     - Memory
     - Word a (beat offset)
     - Byte i of the word (bits 8i+7 to 8i)
   * - 0 to 255
     - G0
     - round r = a div 128, channel c = a mod 128
     - gate weight of local hidden unit 16r+i for input channel c
   * - 256 to 511
     - G1
     - r = 2 + a div 128, c = a mod 128
     - as for G0
   * - 512 to 767, 768 to 1023
     - V0, V1
     - as for G0 and G1
     - value weight of local hidden unit 16r+i for channel c
   * - 1024 to 1279
     - D0
     - round r = a div 64, local hidden unit k = a mod 64
     - down weight from hidden unit k to output channel 32r+i
   * - 1280 to 1535
     - D1
     - as for D0
     - down weight from hidden unit k to output channel 32r+16+i
   * - 1536 to 1663
     - P
     - word u = (beat - 1536) div 2, even beat bits 127 to 0, odd beat bits 255 to 128
     - parameters of local hidden unit u, see below

Partition p owns global hidden units 64p to 64p+63, and its local unit j is global unit 64p+j. All weights are
two's-complement INT8.

.. list-table::
   :header-rows: 1

   * - P word bits
     - Field
   * - 15 to 0
     - gate scale GS, signed 16 bits
   * - 47 to 16
     - gate bias GB, signed 32 bits
   * - 63 to 48
     - value scale VS, signed 16 bits
   * - 95 to 64
     - value bias VB, signed 32 bits
   * - 111 to 96
     - requantization multiplier M, unsigned 16 bits
   * - 255 to 112
     - not used

Arithmetic
----------

All integer shifts below are arithmetic, ``sat8`` clamps to -128 to 127 and ``sat16`` to -32768 to 32767.

Floating-point operations use IEEE 754 binary32 (FP32) and bfloat16 (BF16) encodings with these rules, which the
reference model and the RTL both follow:

* An input that is subnormal reads as zero. A BF16 or FP32 value with an all-ones exponent is replaced where it
  enters the unit (input beats and register values): infinity becomes the largest finite value of its sign in
  its own format (0x7F7F in BF16, 0x7F7FFFFF in FP32), and NaN becomes zero. No infinity or NaN is ever produced
  inside the unit. Registers read back the value as written; the replacement is made in the core's copy.
* ``add`` and ``mul`` form the exact result of their operands, round it to 24 significant bits to nearest with
  ties to even, with unbounded exponent, and then: a magnitude below 2^-126 gives +0, a magnitude above the
  largest finite FP32 value gives that value with the result's sign, and any zero result is +0.
* ``neg`` flips the sign of a nonzero value and leaves +0 as +0.
* ``bf16`` rounds an FP32 value to 8 significant bits to nearest with ties to even, and saturates a magnitude
  above the largest finite BF16 value (0x7F7F) to that value with its sign. A result below 2^-126 gives +0.
* ``int8`` rounds an FP32 value to an integer to nearest with ties to even and applies ``sat8``.

Statistics. For the 128 input channels x(0) to x(127) of a token, four partial sums are formed in channel order,
s(j) = ((x(j) + x(j+4)) + x(j+8)) + ... + x(j+124) for j from 0 to 3, with ``add`` and starting from the first
term, and the same for q(j) with mul(x, x) in place of x. Then:

.. code-block:: text

   sum   = add(add(s0, s1), add(s2, s3))
   sumsq = add(add(q0, q1), add(q2, q3))
   mean  = mul(sum, 2^-7)
   msq   = mul(sumsq, 2^-7)
   var   = add(msq, neg(mul(mean, mean)))      a negative var becomes +0
   d     = add(var, EPSILON)
   r     = rsqrt(d)
   f     = mul(r, IN_SCALE)
   y(c)  = int8(mul(add(x(c), neg(mean)), f))

rsqrt(d) is +0x7F7FFFFF when d is zero or negative. Otherwise, with d = 2^e times 1.m, let t = 1.m and k = e/2
for even e, or t = 2 times 1.m and k = (e-1)/2 for odd e. A 128-entry table indexed by the parity of e and the
top six bits of m gives a BF16 seed s equal to 1/sqrt(t_mid) rounded to 8 significant bits with ties to even,
where t_mid is the centre of the entry's interval of t. The estimate r0 = s times 2^-k (exact) is refined twice
with h = mul(d, 0.5):

.. code-block:: text

   r(n+1) = mul(r(n), add(1.5, neg(mul(h, mul(r(n), r(n))))))

The normalized token y is broadcast to the partitions as INT8.

Partition up phase. For local hidden unit j of partition p, with the partition's weights and P word:

.. code-block:: text

   ag(j) = sum over c of gate(j, c) * y(c)               exact, fits in 24 bits
   av(j) = sum over c of value(j, c) * y(c)
   g(j)  = sat8((ag(j) * GS + GB + 2^15) >> 16)
   v(j)  = sat16((av(j) * VS + VB + 2^15) >> 16)
   s(j)  = SILU[g(j)]
   m(j)  = s(j) * v(j)
   prod  = m(j) * M                                     kept at full precision, 40 bits
   h(j)  = sat8((prod >> 17) + bit 16 of prod)          rounds half up

SILU is a 256-entry INT8 table: SILU[g] = round(16 silu(g/16)) with ties away from zero, where silu(x) = x/(1+e^-x).
The table is generated from this formula and is part of the design.

Partition down phase and output. For output channel o:

.. code-block:: text

   ps(p, o) = sum over the partition's 64 local units j of down(o, j) * h(j)    exact, fits in 24 bits
   z(o)     = sum over p of ps(p, o)                                            exact
   out(o)   = bf16(add(mul(fp32(z(o)), OUT_SCALE), fp32(res(o))))

fp32(z) is exact because the magnitude of z is below 2^24, and fp32 of a BF16 residual appends 16 zero bits. A
result whose magnitude rounds above the largest finite BF16 value is saturated.

Throughput and latency
----------------------

With the input supplied as fast as it is taken and ``pair_out_ready`` held high, the unit completes one token
every 768 ``core_clk`` cycles in steady state. From a partial sum leaving a partition's port register to the
``pair_out_valid`` of its beat the latency is at most 12 cycles without backpressure.

Partition interface
-------------------

The partition ``ptu_part`` has one clock, ``core_clk``, and registers every input and output at its boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``ctl_start``
     - in
     - 1
     - slot start strobe, one cycle
   * - ``ctl_up``, ``ctl_down``
     - in
     - 1
     - the slot has an up phase, a down phase (with ``ctl_start``)
   * - ``ctl_hsel``
     - in
     - 1
     - hidden memory written by the up phase, H0 when 0; the down phase reads the other (with ``ctl_start``)
   * - ``ctl_first``
     - in
     - 1
     - first slot of a layer, the token index restarts at 0 (with ``ctl_start``)
   * - ``ctl_wload``
     - in
     - 1
     - weight load start, the next beat is beat 0
   * - ``tok_valid``, ``tok_data``
     - in
     - 1, 8
     - normalized token byte
   * - ``wt_valid``, ``wt_data``
     - in
     - 1, 128
     - weight beat for this partition
   * - ``psum_valid``, ``psum_data``
     - out
     - 1, 96
     - partial sums, four 24-bit channels, channel 4m+n of the drain in bits 24n+23 to 24n
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - four scan chains

Cycles are counted at the partition's input registers. If ``ctl_start`` is sampled high at edge S, byte c of
round r of the up token must be sampled with ``tok_valid`` high at edge S + 256 + 128r + c, for r from 0 to 3
and c from 0 to 127, and the next ``ctl_start`` comes no earlier than S + 768. The token index of a slot is 0
after ``ctl_first`` and counts slots modulo 32. Weight beats come only while no slot is running, one for each
``wt_valid``, in the order of the weight stream, from the last ``ctl_wload``. Beats past 1,663 are ignored.

Round r of the down phase drains its 32 sums, for output channels 32r to 32r+31, in eight consecutive cycles
of ``psum_valid``, channels 32r+4m to 32r+4m+3 in drain cycle m.

B stepping
----------

The B stepping is the A stepping with two changes, both made in metal from spare cells. The partition's hidden
requantization rounds half to even, and STATUS bit 5 holds a sticky saturation flag, SATURATED. Everything else
in this document holds for both steppings.

Requantization
~~~~~~~~~~~~~~

In the B stepping the last line of the partition's up phase is:

.. code-block:: text

   r     = bit 16 of prod AND (bit 17 of prod OR any of bits 15 to 0 of prod)
   h(j)  = sat8((prod >> 17) + r)                      rounds half to even

The steppings differ only where prod is an exact tie (bit 16 set and bits 15 to 0 clear) and bit 17 is clear,
that is where prod >> 17 is even. The A stepping then rounds up and the B stepping keeps the even value, for
either sign of prod.

.. list-table::
   :header-rows: 1

   * - prod
     - Value
     - h(j), A stepping
     - h(j), B stepping
   * - 5 x 2^16
     - 2.5
     - 3
     - 2
   * - 7 x 2^16
     - 3.5
     - 4
     - 4
   * - -5 x 2^16
     - -2.5
     - -2
     - -2
   * - -7 x 2^16
     - -3.5
     - -3
     - -4
   * - 5 x 2^16 + 1
     - just above 2.5
     - 3
     - 3

Saturation flag
~~~~~~~~~~~~~~~

SATURATED sets when a result channel saturates, that is when its magnitude rounds above the largest finite
BF16 value (see Arithmetic), and it then stays set until a commit is applied or the core is reset.

.. list-table::
   :header-rows: 1

   * - Event
     - SATURATED
   * - a result channel saturates
     - sets on the ``core_clk`` edge that writes the channel into its output beat
   * - a commit is applied
     - clears, together with ORDER_ERR and WT_ERR
   * - ``core_rst_n``
     - clears, and stays clear while the core is in reset
   * - ``cfg_rst_n`` alone
     - unchanged, and read like the other STATUS bits from the first access after the reset
   * - a read of STATUS
     - unchanged
   * - a write to STATUS
     - unchanged, because STATUS ignores writes in both steppings

The edge that sets the flag comes before the first edge that samples ``pair_out_valid`` high for the beat that
carries the channel, by one to four edges when no earlier beat waits for ``pair_out_ready``. A commit is applied
only after the running layer's last output beat has left, so a set and a commit's clear never fall on one edge,
and the flag read after a layer has ended and before the next commit is applied tells whether any result of
that layer saturated. A core reset abandons the layer and clears the flag, whatever the results written in its
cycles.

The flag lives in the core and crosses to ``cfg_clk`` through a two-flop synchronizer of the register block, like
the other STATUS levels. A change is therefore seen in a read made three ``cfg_clk`` cycles later, and a read
made earlier may return either value. The flag is cleared through a commit rather than from the register
port, because the commit already crosses into ``core_clk`` with its own handshake, and a clear written to STATUS
would need another.
