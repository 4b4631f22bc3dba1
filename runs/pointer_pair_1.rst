pointer_pair_1: two pointer writes on consecutive beats, and the readies in r + 1
==================================================================================

Two faults of the front end's RTL, each with a bench test that fails before the mend and passes
after it. The bench runs below are the twelve runs of ``design.json`` in the simulator, on the RTL
and the bench named, with the kit's sequential cell models for the clock gate.

Two MASK_PTR writes on consecutive beats
----------------------------------------

The mask port was held by one flag in ``bdc_mask``: each hold request set it, and the first pointer
load cleared it. A pointer write accepted in cycle *t* raises its request in *t* + 2 and loads only
while the port is held. When two MASK_PTR writes are accepted in *t* and *t* + 1 behind delta beats,
the first waits for those deltas to read their rows, so both requests arrive while the flag is
already set and merge into one. The first write's late load then cleared the flag and ``mask_ready``
rose with the first pointer. The second write's load request never met the hold again, so its
pointer was never loaded, configuration stayed busy, and every later configuration beat waited at
the ingress for good: ``gin_ready`` stayed low and the ends of sample behind it were never taken.
Mask words accepted after the first load were written from the first pointer.

Test. The configuration run got four trials of the pair: two delta beats of two samples, two
MASK_PTR writes on consecutive beats, a configuration beat to an ignored address, both ends of
sample, four mask words from five cycles on, then a delta of the second pointer's sample on every
row in use and its end. The model checks every drain, so a word written from the wrong pointer shows
in that sample's drain, and a stuck ingress shows as a run that does not go idle.

Mend (daae180). A two-bit count of pointer writes requested and not loaded holds the port: a
request adds one, a load takes one away, and ``mask_ready`` is low while the next count is nonzero.
Two is the most that can be pending: the second write of a pair raises its request before the
first can load, and a third write can't be accepted until the second has executed, which waits for
the first to load.

Readies high in r + 1
---------------------

``rst_n`` is registered at its pin, so the ingress, the configuration registers and the mask unit
are reset from *r* + 1 (*r* the first cycle with ``rst_n`` low). The ready registers of the ingress
and the mask unit took their value for *r* + 1 in cycle *r*, from ``ready_enable``, which no copy of
the reset had reached yet. So both readies were high in *r* + 1 whenever they were high in *r*, and
a transfer of *r* + 1 was dropped by the reset.

Test. The reset run's port check now wants both readies low from *r* + 1 (``gout_valid`` still
from *r* + 2) to *u* + 3. A new group of resets offers a weight high half and a mask word in every
cycle and resets after 6 to 9 cycles, and three of them are followed by a second reset that starts
in *u* + 1, *u* + 2 or *u* + 3 of the first. The run now expects eight first beats after reset
checked instead of seven.

Mend (daae180). ``ready_enable`` is the registered release ANDed with the ``rst_n`` pin, so the
ready registers see the reset in *r* and are low from *r* + 1 to *u* + 3; a reset that starts
before *u* + 4 of the last one lowers them from its own *r* + 1.

A mask word lost in cycle r
---------------------------

The sign-off of the top on a build of 48c2bf4 (``signoff run signoff/bdc_top.toml`` with its own
output folder, before `signoff_5`_) passed its mutant check within the bars but left a new control
mutant alive::

    survivor 111 (control): rtl/bdc_mask.sv:406: 'candidate_bank[1] == 2'(b)' stuck at 1, in the logic of u_mask.bank_push

With the compare stuck, every cycle that applies two words raises the write of every mask bank, and
a bank that neither word addresses writes what its address and data registers hold: the bank's last
word. That is the memory's own word, except after a reset that took the bank's write request once
the registers had taken a word. A word accepted in cycle *r* is such a word: it is applied in
*r* + 1, its bank's registers take it at the edge that ends *r* + 1, and the reset clears the request
at the same edge.

The model had marked a word accepted in the first cycles of a reset as unknown. It now keeps the
memory word as it was, since the interface says such a word is lost with the state. The reset run
got four trials: a word of a known sample, inverted, is accepted in cycle *r*; after the reset two
words held behind a delta beat whose mask line is filled are applied together on the two banks
after the lost word's bank; a delta of the lost word's sample on every row in use and its end
follow. On the RTL of daae180 the run passes; a scratch copy with mutant 111 fails it with 36
mismatches, all in that sample's drains (fae631a).

Bench results
-------------

=====================  ==========================================================================
RTL                    result
=====================  ==========================================================================
3b14326, new bench     reset: 12 mismatches, each with a ready high in *r* + 1; config: the run
                       did not go idle (one gin beat and nine gout beats outstanding), at
                       cycle 5,538; the other ten runs pass
daae180, new bench     all twelve runs pass; workload 0.892 survivors a cycle
daae180, bench of      all twelve runs pass; the reset run with mutant 111 in a scratch copy
fae631a                fails (36 mismatches)
=====================  ==========================================================================

Layout
------

The mend changes only the top's front end (``bdc_reset``, ``bdc_mask``), so the tile's layout is
unchanged and the top was laid out again from synthesis, with the same floorplan and scripts, in a
build of 48c2bf4. The routed check read +49.7 ps setup at SS and +10.6 ps hold at FF, with no router
violations and no wiring faults; the routed netlist is equivalent to the RTL. The top's leakage
recovery ended at +5.0 ps setup against its own views. The chain trace and the shift simulation
passed on the placed, routed and recovered netlists of both levels. The sign-off of the result is
`signoff_5`_.

.. _signoff_5: signoff_5.rst
