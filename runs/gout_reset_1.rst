gout_reset_1: gout_data before the first beat after a reset
============================================================

The tile's mutant 94 survived the mutant check of `mask_line_1`_ (run ``mask_tile``)::

    94,control,survived,,"rtl/bdc_tile.sv:138: '!rst_q' stuck at 0, in the logic of u_gate_drain.enable"

It keeps the drain register's clock gate shut in reset, so reset no longer clears the register.
`mask_line_1`_ found 30 cycles of the reset run in which ``gout_data`` differed, all with
``gout_valid`` low, and the interface description gave ``gout_data`` no value in those cycles.

What the RTL does
-----------------

``gout_data`` has no reset. While ``gout_valid`` is low the skid is empty and the output register
loads beat 0 of the egress chain in every cycle (``bdc_egress.sv`` lines 40 to 77). The beat
registers load the tiles' drain registers only while the chain is free and a drain is pending or
outstanding (line 152). Reset returns both drain credits, so after a reset the chain keeps what it
held and ``gout_data`` shows a beat from before the reset, or X after power-up. The comment at
lines 135 to 138, that a free chain takes the drain registers in every cycle, holds only while a
drain is under way.

The first end of sample after the reset issues its marker 4 cycles after it is accepted, and from
the next cycle the chain takes the drain registers, which copy C of the reset has cleared
(``bdc_tile.sv`` lines 135 to 141 and 173 to 179). Tile 0 loads the drain 6 cycles after the issue,
the chain takes it one cycle later, and the first beat is at the pin in the cycle after that. So
``gout_data`` is 0 in exactly the six cycles before the first beat. Neither the wait before the
issue nor ``gout_ready`` changes this, since an empty output register always loads.

A monitor of the egress in the simulator (scratch copies at 60c5251) confirmed it after all 18
resets of the twelve runs: six cycles of 0 before the first beat, and before them X after power-up
(12 resets) or an old beat (6). Around the second reset of the reset run (*r* = 972, *u* = 976, end
of sample accepted in 980, marker issued in 984)::

    cycle  gout_valid  gout_data, RTL                      gout_data, mutant                   outstanding  drain_valid[0]
    985    0           c2254849486d46bd48bdc771c695c10d    c2254849486d46bd48bdc771c695c10d    1            0
    986    0           00000000000000000000000000000000    c2c5c68446b9c6294431c584c3714600    1            0
    990    0           00000000000000000000000000000000    c2c5c68446b9c6294431c584c3714600    1            1
    991    0           00000000000000000000000000000000    c2c5c68446b9c6294431c584c3714600    1            0
    992    1           00000000000000000000000000000000    00000000000000000000000000000000    1            0

The mutant's tile 0 keeps its last drain through the reset and the chain takes that. The sign-off's
mutated tile stands in for all eight tiles, but at nine lanes beat 0 is tile 0's lanes 0 to 7, so
only tile 0's register reaches ``gout_data`` in these cycles, and the scratch copy mutates tile 0
alone. In five of the six resets inside the reset run the mutant showed the old beat in all six
cycles. In the sixth (*u* = 1983) a drain was in the tile's pipeline when the reset arrived, which
opened the gate and let the reset clear the register.

Statement and test
------------------

The reset section of the interface description now defines cycle *b*, the first after *u* with
``gout_valid`` high, gives ``gout_data`` as 0 from *b* - 6 to *b* - 1 in its table, and says that
``gout_data`` is not cleared and holds any value until the first drain after the reset is issued.
It also names what reset clears more exactly: the tiles' drain registers, and the egress control
with ``gout_valid`` in place of "the gradient-out register".

The bench checks the statement in its per-cycle observation. After every reset it counts the
cycles with ``gout_data`` at 0 before the first beat (any other value starts the count again) and
fails if fewer than six precede the beat. The reset run also fails unless it has checked seven
first beats, one for each of its resets. The check is not a run of its own because the bench
already has twelve runs, the most that the sign-off takes. Every run starts with a reset, so each
one also checks the first beat after it, at no cost. The stimulus of every run is unchanged.

Result
------

In the simulator (scratch copies at 60c5251, the mutant written by hand into tile 0 only)::

    RTL      run reset: 3296 cycles, 1442 deltas, 790 survivors, 122 drains, 917 gout beats, 0 errors
    mutant   MISMATCH cycle 992: first gout beat after reset (u 976): gout_data 0 in only 0 cycles before it, expected 6, was c2c5c68446b9c6294431c584c3714600
    mutant   run reset: 3256 cycles, 1442 deltas, 790 survivors, 122 drains, 917 gout beats, 5 errors

The other eleven runs pass on both, and the bench of e794acd passes all twelve on the mutant. With
``BDC_LANES`` at 4 and at 8 the reset run passes on the RTL and fails on the mutant with 6 errors.
A scratch bench that held ``gout_ready`` low for 30 cycles after each reset of the reset run also
passed on the RTL, with six cycles of 0 each time, and failed on the mutant with 6 errors.

``signoff run signoff/bdc_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/gout_tile``
and then the same for ``signoff/bdc_top.toml`` into ``build/signoff/gout_top``::

    gout_tile  PASS  lock         2 of 2 items passed, 0 s
    gout_tile  PASS  design       14 of 14 items passed, 27 s
    gout_tile  PASS  coverage     3 of 3 items passed, 1158 s
    gout_tile  PASS  bench        15 of 15 items passed, 1158 s
    gout_tile  PASS  mutants      2 of 2 items passed, 1267 s
    gout_tile  SIGNOFF PARTIAL bdc_tile (not signed off): 5 passed
    gout_top   PASS  lock         2 of 2 items passed, 0 s
    gout_top   PASS  design       14 of 14 items passed, 42 s
    gout_top   PASS  coverage     3 of 3 items passed, 1076 s
    gout_top   PASS  bench        15 of 15 items passed, 1076 s
    gout_top   PASS  mutants      2 of 2 items passed, 1486 s
    gout_top   SIGNOFF PARTIAL bdc_top (not signed off): 5 passed

    gout_tile mutants.csv: 94,control,caught,test=reset,"rtl/bdc_tile.sv:138: '!rst_q' stuck at 0, in the logic of u_gate_drain.enable"
    gout_tile runs/94.log: MISMATCH cycle 992: first gout beat after reset (u 976): gout_data 0 in only 0 cycles before it, expected 6, was 432945954391c499c0c33f2cbcae0000
    gout_top mutants.csv:  94,control,caught,test=drains,rtl/bdc_egress.sv:152: u_egress.g_beat[3].u_gate.enable stuck at 1

The top's mutant 94 is another mutant, on egress beat 3's gate, and this test did not catch it. The
runs of `mask_line_1`_ read the egress of 876d9f2, and 60c5251 took away the beat registers' hold
arm, so a beat register whose gate is held open now shifts while the chain waits. The bench of
e794acd catches it in the drains run on the RTL at 60c5251 (``gout beat 5: expected ..., seen ...``,
6 errors), so the reading of top 94 in `mask_line_1`_ as power only no longer holds.

==============================  ==================================  ==================================
figure                          before (mask_tile, mask_top)        after (gout_tile, gout_top)
==============================  ==================================  ==================================
tile mutants, all               28 of 30, 1 proved equivalent       28 of 30, 1 proved equivalent
tile mutants, control           17 of 20, 1 set aside               18 of 20, 1 set aside
tile survivors                  11, 19, 94, 95, 108                 11, 19, 95, 108
top mutants, all                29 of 30                            29 of 30
top mutants, control            17 of 20, 1 set aside               18 of 20, 1 set aside
top survivors                   2, 94, 97, 100                      2, 97, 100
tile lines, branches            115 of 115, 45 of 45                115 of 115, 45 of 45
top lines, branches             543 of 543, 209 of 210              543 of 543, 209 of 209
bench run time, tile level      2.99 s                              3.25 s
bench run time, top level       3.35 s                              3.21 s
==============================  ==================================  ==================================

The top's control count and branch count moved with 60c5251, not with this test. Run times are
the sign-off simulator's wall times of the twelve runs together, against the 40 s limit, on a
loaded machine.

Not checked
-----------

Gate simulation was not run, so the six cycles were not seen on the netlists or from random
starts. The scratch bench with ``gout_ready`` held low is not part of the bench. Nothing is
promised or tested about ``gout_data`` before *b* - 6. The egress comment at lines 135 to 138 is
left as it stands.

.. _mask_line_1: mask_line_1.rst
