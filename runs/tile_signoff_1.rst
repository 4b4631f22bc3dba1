tile_signoff_1: first whole sign-off run of the tile
====================================================

``signoff run signoff/bdc_tile.toml -j 8`` on the routed tile of `tile_route_1`_: the synthesized
netlist, ``build/bdc_tile/final.def`` and ``build/bdc_tile/final.gds``. The run took 25.5 minutes,
with the top's routing and other simulations on the machine at the same time.

Every check of the layout, the decks and the timing passed. The verdict is FAIL on one bench
run, the reset test, which the coverage, mutant and gate-level checks run too, and on the missing
row of the run record::

    PASS  routing      6 of 6 items passed, 1066 s
    PASS  drc          3 of 3 items passed, 1520 s
            note: 14898 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed, 180 s
    PASS  slack        30 of 30 items passed, 115 s
    FAIL  bench        13 of 14 items passed, 1418 s
            fail run/test=reset: BENCH FAIL, after: MISMATCH cycle 3457: stimulus used 16 unwritten memory words
    FAIL  gatesim      20 of 22 items passed, 1442 s
            fail synth/test=reset: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: MISMATCH cycle 3457: ...
            fail final/test=reset: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: MISMATCH cycle 3457: ...
    ERROR coverage     1 of 2 items passed, 1329 s
    ERROR mutants      0 of 1 items passed, 1388 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bdc_tile: run once with --record, and commit it
    SIGNOFF FAIL bdc_tile (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, record;
      not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Cause. The reset test is the testbench's own check that no stimulus reads a memory word that was
never written. It failed in the same cycle on the RTL, the synthesized netlist and the final
netlist, so the layout plays no part. The run read the testbench from the work tree, where an
edit of the reset and arithmetic tests (a pointer write with four mask words before the first
reset, among others) was in progress when the run started, and was committed later in a changed
form. The four groups were then run again on the committed testbench, with the same layout::

    signoff run signoff/bdc_tile.toml --only bench,gatesim,coverage,mutants -j 6 --out build/signoff/tile_function
    PASS  bench        14 of 14 items passed, 907 s
    PASS  gatesim      22 of 22 items passed, 960 s
    PASS  coverage     3 of 3 items passed, 975 s
    PASS  mutants      2 of 2 items passed, 1072 s
    SIGNOFF PARTIAL bdc_tile (not signed off): 4 passed

The record check wants a row of the run's figures in ``runs/signoff.csv``, which only a whole run
with ``--record`` writes. That is the one row in ``signoff/pending``, left for the next whole run.

=========================================  ==============  ==============
figure                                     flow            sign-off
=========================================  ==============  ==============
setup WNS, func, SS                        +25.6 ps        +32.6 ps
hold WNS, func, SS                         +21.4 ps        +21.2 ps
hold WNS, func, TT                         not timed       +13.8 ps
hold WNS, func, FF                         +6.0 ps         +5.7 ps
setup WNS, shift, SS                                       +2,746.5 ps
clock latency at SS, skew                                  149.4 ps, 17.2 ps
port skew                                                  9.8 ps (limit 30)
clock slew at TT                                           27.7 ps (limit 60)
router violations                          0               0
non-stock DRC markers                                      0 (14,898 stock, 11 rules)
power at TT, workload                                      6.33 mW
static drop                                                0.28% (1.94 mV, limit 1%)
wire length                                60,110 um       60,111 um
=========================================  ==============  ==============

The flow's slack, with its own extraction rules, lies within 7 ps of sign-off's, setup on the
safe side. Hold at FF keeps 5.7 ps, less than the 8 ps that the repair on global routes aimed
at, and flat timing of the top may read a few ps less than the tile alone.

Not checked. The drc deck ran on 36 of the die's 40 windows. The equivalence and rtl checks
compared with ``scan_en`` at 0 and without the scan outputs, and 250 of 8,599 compare points of
the rtl check rest on random cycles, not a proof. The scan shift was not searched for crossings.

.. _tile_route_1: tile_route_1.rst
