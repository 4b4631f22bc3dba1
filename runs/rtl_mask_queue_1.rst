rtl_mask_queue_1: one waiting write per mask bank
=================================================

The mask unit kept a write queue of two entries in front of each of its four banks. Each bank now
holds one write, with the same behaviour at every port in every cycle, and the top loses 304 flops
and four clock gates.

Cause
-----

The top's coverage run left the second queue entry unreached, in the merge search and in the move
from the second entry to the first::

    rtl/bdc_mask.sv:252  bdc_mask  if  if (2'(later) < bank_count[b] && bank_address[later][b] == launch_sample) begin
    rtl/bdc_mask.sv:469  bdc_mask  if  end else if (take_next) begin

Both were excluded in ``signoff/bdc_top.toml`` with the reason "a bank write queue never holds two
writes, so its second entry is never valid: every bank retires one write in each cycle without a
fill launch, and in a launch cycle the launching delta beat is undecided and its apply_block stops
every write from being applied". The function run at 447f46c reported "2 of 339 points left out, in
bdc_mask" for each exclusion. The argument holds. At most one write is pushed to a bank in a cycle,
because the second candidate must name another bank than the first. A fill launch needs the head
delta beat undecided with every older word applied, and then the head blocks both candidates (or
there is none). Two of the three control mutants that survived at 447f46c sat in the unused entry
(``take_next`` of ``g_entry[0]``, numbers 91 and 110).

Fix
---

Each bank holds one write (``bank_valid``, ``bank_address``, ``bank_data`` in ``g_bank_write``),
which its memory takes in the next cycle without a fill launch. A bank accepts a new write when it is
empty or retires its write in the same cycle. Room granted only to an empty bank would cost a cycle
after every write, and a scratch copy built that way drew apart from the old top within the first
hundred cycles. A fill merges a single waiting write over the bank's read data, so the merge search
over entries is gone. The two exclusions were removed. No script or constraint named the old queue,
and the memories keep their names ``u_mask.u_bank_0`` to ``u_bank_3``.

A scratch testbench, kept out of the repository, ran the old and the new top side by side from the
same random inputs with resets, five seeds and 1.65 million cycles. Every cycle it compared the
ports, the applied words, the decisions, the merged fill data and the pins of the four mask
memories, and found no difference. The old top's bank count never exceeded one.

The first function run after the change passed, but a control mutant in the new code survived::

    survivor 96 (control): rtl/bdc_mask.sv:429: u_mask.bank_push[0] stuck at 1 as the condition of
    'if (bank_push[b]) begin', in the logic of u_mask.g_bank_write[0].data

The mutant loads bank 0's waiting write with a word that was not applied. That is seen only when a
fill starts while bank 0 still holds a write and a word for bank 0 waits among the two oldest. Word
3 of a sample s = 1 mod 4 and word 2 of sample s + 1 both lie in bank 0, so the case needs those two
words three apart, with the first leaving the backlog as one of a pair in the cycle before the fill.
The mask race run (``test=maskrace``) now ends with eight trials of that timing. A pair beat with two
line misses is accepted with the first word and holds it and the next, and the filling delta is
accepted with the third. The fill takes sample s itself (the merge) in half the trials and another
sample of slot 1 (the memory write) in the other half, and four lookups of word 3 of s follow. A
trial fails if the deltas are not accepted with the first and third words. A bench built with the
mutant failed that run with 54 mismatches, and the second function run caught it there.

Result
------

``signoff run signoff/bdc_top.toml --only lock,design,bench,coverage,mutants -j 5`` passed every
check::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 28 s
    PASS  bench        14 of 14 items passed, 628 s
    PASS  coverage     3 of 3 items passed, 964 s
    PASS  mutants      2 of 2 items passed, 1286 s

Synthesis figures come from a scratch clone with the routed tile's views, once at 21baa8b and once
with the new unit. The old figures match the stored run of the top at 447f46c, whose RTL and bench
are those of 21baa8b, and so do the old coverage and mutant figures.

==============================  ========================  ========================
figure                          before                    after
==============================  ========================  ========================
flops                           8,801                     8,497
flops in ``u_mask``             2,563                     2,259
clock gates                     140                       136
cells                           30,490                    29,072
area with tiles and memories    39,614.0 um2              39,405.3 um2
area of the top's own cells     4,681.5 um2               4,472.8 um2
synthesis slack estimate        +3 ps                     +6 ps
lines                           557 of 557, 4 excluded    543 of 543, none excluded
branches                        209 of 209                210 of 210
mutants, all                    28 of 30                  28 of 30
mutants, control                17 of 20, 2 set aside     17 of 20, 1 set aside
survivors in the write queue    2                         0
workload survivors per cycle    0.893                     0.893
==============================  ========================  ========================

The 304 flops are the second entries' addresses and words (4 x 72) and half of the bank count,
merge select and entry bit registers (16). The ten runs other than the mask race print the same
cycle, delta, survivor, drain and gout beat counts as before. The mask race grows from 5,551 to
6,455 cycles.

The remaining survivors are those of 447f46c (``candidate_slot[w] == 2'(l)`` in the line match, the
adder's ``acc_lost``, and the egress, issue and feed enables). The mutant set aside by rule is
``bank_valid[2]`` stuck at 1 in the memory's chip enable, which changes only its idle pins.

Not checked
-----------

Gate simulation, equivalence and every layout check were not run, and the top was not placed or
routed with the new unit, so the flop and area savings are synthesis figures. The tile is unchanged,
but its bench is the whole top and shares the mask race run. Its design and bench checks passed
again (14 of 14 items each), and its coverage and mutants were not rerun. A bank with a waiting write refuses a new one only in a fill launch cycle, when no write is
applied anyway, so no test can catch a mutant in ``bank_room``. None was drawn.
