Runner-BDC interface
====================

Runner-BDC exchanges data with three neighbours, all on the core clock ``clk``: the core's fabric router
(gradient in and gradient out, on the west edge), and the forward-pass core across the core (mask write,
on the north edge). Every port is synchronous to ``clk``, so the block has no clock-domain crossing. This
document gives what can be seen at the ports and the registers, in enough detail to verify the block
from. Cycle numbers count rising edges of ``clk``.

Ports
-----

==============  =====  ===========  =========================================================
Port            Dir    Width        Use
==============  =====  ===========  =========================================================
clk             in     1            core clock, 892.8 ps (func), 5 ns (shift)
rst_n           in     1            synchronous reset, active low
gin_valid       in     1            gradient-in beat present
gin_data        in     66           gradient-in beat
gin_ready       out    1            gradient-in beat accepted when high
gout_valid      out    1            gradient-out beat present
gout_data       out    128          gradient-out beat, eight BF16 sums
gout_ready      in     1            router takes the gradient-out beat
mask_valid      in     1            mask word present
mask_data       in     64           mask word
mask_ready      out    1            mask word accepted when high
scan_en         in     1            scan shift enable
scan_in         in     104          one bit for each scan chain
scan_out        out    104          one bit for each scan chain
==============  =====  ===========  =========================================================

A transfer takes place in a cycle in which valid and ready are both high. Every functional input is
registered next to its pin and every functional output leaves from a register next to its pin, so a
ready depends only on state. A sender may raise valid at any time and may drop it without a transfer.
The block takes the data of the transfer cycle, so a sender may change the data while ready is low.
The top has 24 scan chains of its own (chains 0 to 23) and each tile has 10 (tile *t* uses chains
24 + 10 *t* to 33 + 10 *t*), whatever the value of ``LANES``.

Gradient in
-----------

A ``gin_data`` beat is ``{type[1:0], wavelet1[31:0], wavelet0[31:0]}`` and a wavelet is
``{sample[7:0], neuron[7:0], delta[15:0]}``. The delta is a BF16 value, the neuron is the output-neuron
index (the weight row) and the sample selects the sample slot ``sample mod 4``.

====  ================  ======================================================================
Type  Beat              Fields used
====  ================  ======================================================================
0     two deltas        both wavelets, wavelet 0 first
1     one delta         wavelet 0; wavelet 1 is ignored
2     end of sample     sample of wavelet 0; its neuron and delta, and wavelet 1, are ignored
3     configuration     address in wavelet 0 (32 bits), data in wavelet 1 (32 bits)
====  ================  ======================================================================

A delta survives when the ReLU bit of its neuron for its sample is 1, and is then multiplied by every
weight of its row and added into the accumulators of its slot. A delta that does not survive has no
effect. An end-of-sample beat drains the slot: its ``8 * LANES`` sums leave on gradient out, rounded to
BF16, and the slot's accumulators return to +0.

Configuration registers
-----------------------

Configuration is carried in-band on type 3 beats. Registers are write-only: the block has no read path.

=================================================  ==========  ===============================================
Address                                            Name        Effect
=================================================  ==========  ===============================================
0x0000_0000                                        MASK_PTR    ``data[9:0]`` loads the mask write pointer
0x0001_0000 + (row << 6) + (bank << 1) + 0         WEIGHT_LO   ``data`` loads the staging register
0x0001_0000 + (row << 6) + (bank << 1) + 1         WEIGHT_HI   writes ``{data, staging}`` to the weight word
=================================================  ==========  ===============================================

In a weight address, ``row`` is bits 13 to 6 (0 to 255) and ``bank`` is bits 5 to 1, with valid banks
0 to ``2 * LANES - 1``. Weight bank *m* holds input neurons 4 *m* to 4 *m* + 3 of every row, neuron
4 *m* + *i* in bits 16 *i* + 15 to 16 *i*, so a row holds ``8 * LANES`` BF16 weights in input-neuron order.
There is one staging register for the whole block. A WEIGHT_HI write uses whatever it holds, which is the
data of the last WEIGHT_LO write to any address, or 0 after reset. A beat to any other address (another
region, a bank of ``2 * LANES`` or more, or nonzero bits 15 to 14) is accepted and changes nothing, the
staging register included. Bits 31 to 10 of MASK_PTR data are ignored.

Mask write
----------

Each ``mask_data`` beat is written as mask word *P*, where *P* is the 10-bit mask write pointer, and *P*
then increments, wrapping from 1023 to 0. Word *P* belongs to sample ``P[9:2]`` and is word
``k = P[1:0]`` of it. Bit *i* of word *k* holds the ReLU bit of neuron 4 *i* + *k*. The pointer is 0 after
reset. Mask words are stored in four single-port banks: word *k* of sample *s* is in bank ``(k + s) mod 4``
at address *s*, so the four words of one sample are read together.

The mask memory is not cleared by reset. A delta whose mask word was never written is decided by whatever
the memory holds.

Gradient out
------------

A ``gout_data`` beat carries eight BF16 sums, sum *m* in bits 16 *m* + 15 to 16 *m*. A drain is the
slot's ``8 * LANES`` sums in input-neuron order, eight to a beat, so it takes ``LANES`` beats: beat *j*
carries neurons 8 *j* to 8 *j* + 7, so at ``LANES`` = 9 a drain is nine beats. Drains leave in the
order in which their end-of-sample beats were accepted. ``gout_valid`` stays high from the first beat of a
drain to its last, and no beat of another drain comes between them. A beat stays with the same data until
it is taken.

Latency
-------

With no contention and ``gout_ready`` high, these latencies hold. A delta reaches its accumulator 12
cycles after it is accepted, 13 after a mask line miss, and 16 for the second survivor of a beat that
opens a sample with two deltas of one slot and must fill its mask line. The specification's limit is 18.

=========================================================================================  ======================================
From the accepted end-of-sample beat to the first gout beat                                Cycles
=========================================================================================  ======================================
slot idle                                                                                  12
a surviving delta of the slot accepted in the cycle before, its mask line present          14 (15 when the line must be filled)
a beat opening the sample with two survivors, the cycle before, its mask line absent       18 (17 with the line present)
=========================================================================================  ======================================

The remaining beats of a drain follow in consecutive cycles.

Arithmetic
----------

Each delta and weight is BF16. An input with exponent field 0 is taken as zero of its sign (subnormals
are flushed). The product is exact: it has a 16-bit significand and is never rounded, flushed or
overflowed. It is added to the slot's FP32 accumulator exactly, and the sum is rounded once, to nearest
even at 24 significant bits with an unbounded exponent. The rounded sum then gives the result:

* below 2^-126 in magnitude: +0 (the sign of a flushed result is always +),
* 2^128 or more in magnitude: infinity of the sum's sign,
* otherwise the rounded sum.

An exact zero sum is +0, so an accumulator never holds -0. A NaN operand, infinity times zero and the sum
of opposite infinities give the canonical NaN 0x7FC00000. Infinity plus a finite value is that infinity.
A drain rounds each FP32 sum to BF16, to nearest even (a sum can round up to infinity). A NaN drains as
0x7FC0. No subnormal can reach a drain.

The deltas of one slot are added in the order in which they were accepted on gradient in, wavelet 0 of a
beat before wavelet 1. The order across slots is free and cannot change a result.

=====================================================  ===================
Case                                                   Result
=====================================================  ===================
0x2040 × 0x1F80 (1.5 × 2^-127) added to 0x00800000     0x00E00000
0x7F00 × 0x4000 (2^128) added to 0xFF000000            0x7F000000
0x5F80 × 0x5F80 (2^128) added to 0xFF7FFFFF            0x73800000
-2^-160 added to 0x00800000 (rounds to 2^-126)         0x00800000
-2^-200 added to an empty accumulator                  +0 (drains 0x0000)
=====================================================  ===================

Where requests meet
-------------------

**Mask write against a delta of the same sample.** A delta accepted in cycle *d* is decided with every
mask word accepted in cycles up to *d* - 1, and with none accepted in cycle *d* or later. Both wavelets of
one beat see the same mask state. This holds whether the delta's mask line is present or must be filled.

**Mask words held behind a delta.** A mask word accepted in the same cycle as a delta beat, or later, is
held until that beat is decided. Held words become visible in the order of acceptance, up to two in one
cycle, and two that become visible together can both belong to one sample whose mask line is present.
Each of them is seen by every delta accepted after it, whichever word it became visible with.

**Mask write against a line fill of the same sample.** A delta whose sample's line is not present fills
the line from the mask memory. The fill holds every word of the sample accepted before the delta,
including a word that is still on its way to the memory. A word of the sample accepted in the delta's
cycle or later is not seen by that delta, and is seen by every delta of the sample accepted after it,
whether or not the line that the fill brought is still present.

**Mask pointer write against mask beats.** Let a MASK_PTR write be accepted on gradient in, in cycle *t*.
Mask beats accepted in cycles up to *t* + 2 use the old pointer. ``mask_ready`` is low in cycle *t* + 3 and
stays low until the new pointer is loaded, and every mask beat accepted after that uses the new pointer.
The low period lasts at least one cycle, and as long as the configuration beat waits (below). When a
second MASK_PTR write is accepted in *t* + 1, the two pointers load in order and ``mask_ready`` stays low
from *t* + 3 until the second has loaded.

**Configuration against survivors in flight.** Configuration beats take effect in gradient-in order. A
configuration beat waits in the ingress until the slot queues are empty and every delta accepted before
it has read its weight row. For a configuration beat accepted in cycle *t*, ``gin_ready`` is low from
cycle *t* + 2 for as long as the beat still waits, so one more beat can be accepted in *t* + 1. Deltas
accepted before the beat use the old weights, and deltas accepted after it use the new ones. The wait has
no bound while gradient out is stalled, because end-of-sample markers in the queues wait for drain
credits. While a configuration beat waits, mask words accepted with or after a delta beat behind it are
held, so ``mask_ready`` can stay low for as long as gradient out is stalled.

**Two wavelets of one slot.** Both are decided and, when they survive, added in order, wavelet 0 first.
When the two wavelets name different samples of the same slot, each is decided by its own sample's mask
and both are added into the slot.

**A reopened slot.** A sample holds slot ``sample mod 4`` from its first delta to its end of sample, and
the router must not send a delta of another sample of that slot in between. If it does, the delta is
decided by its own sample's mask and added into the held slot. Nothing flags it.

**End of sample with no survivors.** The drain carries +0 sums (0x0000).

**Drains against gout backpressure.** A drain that cannot leave is held. At most two drains are in flight
past the issue unit, so a third end of sample waits in its queue, deltas of its slot queue behind it, and
``gin_ready`` falls once a queue is nearly full. No drain is lost, overwritten or reordered, whatever the
pattern of ``gout_ready``.

Reset
-----

``rst_n`` is synchronous and active low. Let cycle *r* be the first cycle in which ``rst_n`` is low,
cycle *u* the first in which it is high again, and cycle *b* the first after *u* in which ``gout_valid``
is high.

==========================================  ====================================================
Event                                       Cycle
==========================================  ====================================================
``gin_ready``, ``mask_ready`` low           from *r* + 1
``gout_valid`` low                          from *r* + 2
Transfers lost with the state               those accepted in cycle *r*
``gin_ready``, ``mask_ready`` high again    *u* + 4
``gout_data`` 0                             *b* - 6 to *b* - 1
==========================================  ====================================================

``rst_n`` must stay low for at least 4 cycles. The logic behind each port is in reset, or waits for the
tiles' copies of the reset to release, from *r* + 1 to *u* + 3, and the readies are low throughout, so no
transfer reaches it then. A transfer of cycle *r* reaches the logic before its reset does and is lost with
the state. When a reset starts before *u* + 4 of the last one, the readies are low from its own *r* + 1.

Reset clears the slot queues, the drain order, the drain credits, the mask lines and the mask write buffer,
the mask write pointer, the staging register, the tiles' drain registers and the egress control with
``gout_valid``, and leaves every accumulator empty (+0). It leaves the contents of the mask and weight
memories as they are, but a mask word still in the write buffer, or a configuration beat still waiting at
the ingress, when the reset takes effect is lost. A configuration beat or mask word accepted before 8
consecutive cycles in which both readies are high and neither valid is high has been written, and a later
reset keeps it. In scan shift ``rst_n`` is held high.

``gout_data`` is not cleared. It holds a beat from before the reset, or any value after power-up, until the
first drain after the reset is issued. From then on the egress takes the cleared drain registers, so
``gout_data`` is 0 in the cycles before that drain's first beat that the table gives.

Scan
----

Each scan chain runs from ``scan_in[c]`` to ``scan_out[c]`` while ``scan_en`` is high. The flops of a
chain shift on the rising edge of ``clk``, and no chain holds more than 450 flops. With ``scan_en`` low the
scan inputs are ignored.
