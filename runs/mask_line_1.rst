mask_line_1: two mask words applied to one held line
====================================================

The mutant check of the top left mutant 0 alive in the sign-off runs of `release_1_1`_::

    0,all,survived,,"rtl/bdc_mask.sv:362: 'candidate_slot[w] == 2'(l)' stuck at 0, in the logic of u_mask.g_line[1].g_word[2].match"

In that run's mutated netlist the stuck compare is the one on candidate 1, after the multiplexer
that ``waiting_count > 1`` drives, and it feeds only ``match[1]`` of line 1 word 2 (its write and
its clock gate). So a mask word applied as the second of two in one cycle, while line 1 holds its
sample, leaves word 2 of the line as it was. The bank still takes the word.

Cause
-----

A scratch copy of the RTL at d21c73f with that compare forced to 0, and the eleven runs of
``design.json`` in the simulator with a monitor of ``line_valid``, ``line_tag`` and ``line_word`` at
every falling edge, showed one difference. In the reset run the mutant's line 1 word 2 differs from
cycle 2909 to 2920, and in no other run does any line differ in any cycle.

From cycle 2894 a delta beat is accepted almost every cycle. The first ones miss all four lines,
which held samples 4, 9, 10 and 19, so fills hold the head, ``gin_ready`` falls twice and beats
queue behind it. Line 1 holds sample 1 from cycle 2899. Each mask word is accepted with or after a
delta beat and is held until that beat is decided, so the words are applied one at a time with one
left waiting. The monitor's lines, with the mask unit's state in the same cycle::

    2904 | gin pair s3 n18 | s3 n60   | mask s0 k3 | wait 1 cand 01 s0=0 k0=3 s1=1 k1=0 apply 00 block 11
    2905 | gin pair s0 n103 | s1 n21  | mask       | wait 1 cand 11 s0=0 k0=3 s1=1 k1=0 apply 01 block 10
    2906 | gin                        | mask s1 k1 | wait 1 cand 01 s0=1 k0=0 s1=1 k1=1 apply 00 block 11
    2907 | gin                        | mask s1 k2 | wait 1 cand 11 s0=1 k0=0 s1=1 k1=1 apply 01 block 10
    2908 | gin pair s0 n224 | s0 n217 | mask       | wait 1 cand 11 s0=1 k0=1 s1=1 k1=2 apply 11 block 00

In cycle 2908 the beat accepted in 2905 is decided and nothing older waits, so both candidates are
applied: candidate 0 is word 1 of sample 1 from the waiting queue, candidate 1 is word 2 of sample 1
from the pin register (banks 2 and 3). The RTL's line 1 takes both, and the mutant's keeps word 2
at ``f61811586f36b237`` in place of ``68de0d20b0771870``.

No output showed it. The deltas of sample 1 accepted while the stale word stood were two lookups of
word 1 (neuron 217, cycles 2913 and 2914). Sample 1 ended in 2916, a delta of sample 5 refilled
line 1 in 2919 from the banks, which held the new word, and the run's next reset followed. Over all
eleven runs 105 cycles applied two words, and in 5 of them the second went to a line holding its
sample (four in the mask race, one in the reset run). Most mask words are written to samples whose
lines are not held (94 of the 3,485 applied words went to a line holding their sample), and two go
together only after a backlog behind an undecided delta beat. The sign-off's simulator draws
other random numbers (its reset run has 3,300 cycles and 1,523 deltas against 3,296 and 1,442), and
its line states were not traced.

Test
----

The interface description now states both cases under "Where requests meet": mask words held
behind a delta and made visible two in a cycle, and a mask word against a line fill of its sample.
A twelfth run, ``+test=maskpair``, tests them.

It starts with the stretch above. The lines are made to hold samples 4, 9, 10 and 19, the pointer
is set to word 1 of sample 0, and the run offers the same beats (samples, neurons and types) and
seven mask words at the same offsets, with words 1 and 2 of sample 1 inverted. Four lookups of each
of those words and the ends of samples 0 to 3 follow. The run fails if a word is not accepted at its
offset, so a change of the mask unit's timing shows there, and the stretch then has to be traced
again. On the RTL the monitor showed cycles 2395 to 2411 of the new run equal to cycles 2894 to 2910
of the reset run in every acceptance, pointer, waiting count, candidate, apply, block and fill.

Then 64 trials take every slot, word and candidate in turn, the first 32 with the target word's
line holding its sample and the rest with that line holding another sample of its slot half of the
time. A stall beat with one or two fills in the opposite slot is accepted with the first of two to
six mask words, one a cycle, and zero to two deltas through the target word follow it. Each of these
lets one held word go and sees the old word, and the words behind them are applied in pairs, with
the target first or second. The partner word's line holds its own sample, and both words are
inverted. Three lookups through each word, accepted after the last word, and the ends close the
trial, and the model checks every drain. A trial fails if the stall and the following beats are
not accepted in consecutive cycles, with the words from the stall's cycle on.

On the RTL the monitor counted 83 cycles that applied two words, 70 with the second on a line
holding its sample. All 32 combinations of line, word and candidate were reached (5 in the eleven
runs together), with one to three words waiting. In 9 cycles a word went over the fill of its own
sample, and 6 fills took a waiting bank write.

Result
------

In the simulator (scratch copies at d21c73f)::

    RTL      run maskpair: 8417 cycles, 726 deltas, 364 survivors, 296 drains, 2664 gout beats, 0 errors
    mutant   MISMATCH cycle 2445: gout beat 0: expected 488dc5a2461046a144adc58fc533488d, seen 488dc276461046a144a9c58fc53c488d
    mutant   run maskpair: 8355 cycles, 729 deltas, 372 survivors, 296 drains, 2664 gout beats, 45 errors

The mismatch at 2445 is the drain of sample 1 from the stretch, which alone fails the mutant with 9
mismatches. The other eleven runs give the same counts as before on the RTL.

``signoff run signoff/bdc_top.toml --only lock,design,bench,coverage,mutants -j 5 --out build/signoff/mask_top``
and then the same for ``signoff/bdc_tile.toml`` into ``build/signoff/mask_tile``::

    mask_top   PASS  lock         2 of 2 items passed, 0 s
    mask_top   PASS  design       14 of 14 items passed, 32 s
    mask_top   PASS  coverage     3 of 3 items passed, 558 s
    mask_top   PASS  bench        15 of 15 items passed, 874 s
    mask_top   PASS  mutants      2 of 2 items passed, 1186 s
    mask_top   SIGNOFF PARTIAL bdc_top (not signed off): 5 passed
    mask_tile  PASS  lock         2 of 2 items passed, 0 s
    mask_tile  PASS  design       14 of 14 items passed, 27 s
    mask_tile  PASS  coverage     3 of 3 items passed, 577 s
    mask_tile  PASS  bench        15 of 15 items passed, 577 s
    mask_tile  PASS  mutants      2 of 2 items passed, 886 s
    mask_tile  SIGNOFF PARTIAL bdc_tile (not signed off): 5 passed

    mask_top mutants.csv: 0,all,caught,test=maskpair,"rtl/bdc_mask.sv:362: 'candidate_slot[w] == 2'(l)' stuck at 0, ..."
    mask_top runs/0.log:  MISMATCH cycle 2445: gout beat 0: expected 488dc7c2461646a044a9c581c414488d, seen 488dc24b461646a144a9c581c4d0488d

==============================  ==================================  ==================================
figure                          before (`release_1_1`_)             after (mask_top, mask_tile)
==============================  ==================================  ==================================
top mutants, all                28 of 30 (93.3%)                    29 of 30 (96.7%)
top mutants, control            17 of 20, 1 set aside               17 of 20, 1 set aside
top survivors                   0, 2, 94, 97, 100                   2, 94, 97, 100
tile mutants, all               28 of 30, 1 proved equivalent       28 of 30, 1 proved equivalent
tile mutants, control           17 of 20, 1 set aside               17 of 20, 1 set aside
tile survivors                  11, 19, 94, 95, 108                 11, 19, 94, 95, 108
top lines, branches             543 of 543, 210 of 210              543 of 543, 209 of 210
bench runs                      11                                  12
bench run time, top level       3.13 s                              3.36 s (maskpair 0.43 s)
==============================  ==================================  ==================================

Run times are the sign-off simulator's wall times of the runs together, against the 40 s limit.
The uncovered branch is the ``else`` of ``else if (shift)`` in the egress beat registers, which the
egress change of 876d9f2 left unreachable: a beat's gate opens on a free chain or a shift, and a free
chain always loads. It is not in the new run's reach either way.

Survivors
---------

Each survivor was written by hand into a scratch copy, and all twelve runs compared the outputs
(``gin_ready``, ``mask_ready``, ``gout_valid``, ``gout_data``) with the RTL's in every cycle.

============  =====================================  ===========================================  ==================================
mutant        change                                 reading                                      basis
============  =====================================  ===========================================  ==================================
top 2         ``diff_pa > i + 3`` for bit 20 of      equivalent: at ``diff_pa`` = 23 bit 20       proof: Yosys's ``equiv_simple``
              ``acc_lost`` one lower                 lands on the sticky position itself, which   and ``equiv_induct`` prove every
                                                     the OR already holds (``bdc_fp32_add.sv``    register and ``sum`` of the
                                                     lines 56, 62 and 89)                         mutated adder equal; no output
                                                                                                  differed in the runs
top 94        egress beat 3's gate enable at 1       power only: beat 3 also takes the drain row  reading; no output differed
                                                     while the chain is free, and a starting
                                                     drain loads every beat again; only beat 0
                                                     reaches ``gout_data`` (``bdc_egress.sv``
                                                     lines 141 to 162)
top 97        ``issue_slot`` loaded in every cycle   equivalent at the ports: a column takes the  reading; no output differed
                                                     slot on to the feed only with
                                                     ``address_valid`` (``bdc_weights.sv`` lines
                                                     76, 86 and 104)
top 100       feed column 0's weight gate open on    power only: the tile's product stage, the    reading; no output differed
              drains                                 only reader of the weights, is clocked on
                                                     accumulates only (``bdc_tile.sv`` line 107)
tile 11       ``diff_ap[8]`` at 0 in the compare of  equivalent in the lane: only ``diff_ap`` of  reading; the same proof on the
              ``prod_lost[2]``                       256 or more changes, where a nonzero         adder alone leaves ``s1_small[0]``
                                                     product from the multiplier has bit 15 set,  open, since its ports take
                                                     and ``prod_lost[15]`` keeps the sticky bit   significands the multiplier never
                                                     (``bdc_fp32_add.sv`` lines 43, 65 and 93)    gives; no output differed
tile 19       ``in_slot[0]`` inverted                equivalent at the ports: slots 0 and 1, and  reading; no output differed
                                                     2 and 3, swap for accumulation and drain
                                                     alike, and all start empty
                                                     (``bdc_tile.sv`` line 61)
tile 94       ``!rst_q`` at 0 in the drain gate's    not equivalent: reset no longer clears the   simulation: 30 cycles of the
              enable                                 drain register, which reaches                reset run differ, all with
                                                     ``gout_data`` only while ``gout_valid`` is   ``gout_valid`` low
                                                     low; the next drain loads before
                                                     ``drain_valid`` (``bdc_tile.sv`` line 138)
tile 95, 108  product gate open on drains (two       power only: the product registers also load  reading; no output differed
              mutants)                               on drains, and stage 1 reads them only on
                                                     accumulates (``bdc_tile.sv`` lines 107
                                                     and 114)
============  =====================================  ===========================================  ==================================

None of them can be seen by a test of the ports as the interface defined them then. Tile 94 could be,
but only if ``gout_data`` were given a value in cycles where ``gout_valid`` is low, which the
interface left open. Two of the readings have since changed: the interface now gives ``gout_data`` a
value before the first beat after a reset and the reset check catches tile 94 (`gout_reset_1`_),
and since 60c5251 a beat register whose gate is held open shifts, so top 94 is no longer power only
and the drains run catches it.

.. _gout_reset_1: gout_reset_1.rst

Not checked
-----------

The line states of the sign-off's simulator were not traced: a build of it with the monitor was
stopped after 45 minutes of compiling. The equivalence checker gave no answer on the adder
mutants (no register pairs between the reference and the netlist), so the proof of top 2 was run in
Yosys. Tile 11 has no proof in context, and the other readings are not proofs. Gate simulation and
every layout check were not run. The README and the design review still count eleven runs, and the
pending list still holds ``bdc_top.bench_mask_line``.

.. _release_1_1: release_1_1.rst
